VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 100800 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 190 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - sample_q sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) FS ;
    - buffer sg13g2_buf_1 + PLACED ( 20160 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - sample_in[0] + NET sample_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -420 ) ( 105 420 )
        + PLACED ( 50160 100380 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -105 -420 ) ( 105 420 )
        + PLACED ( 60000 100380 ) N ;
    - sym_lock + NET sym_lock + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -420 ) ( 105 420 )
        + PLACED ( 20160 100380 ) N ;
END PINS
NETS 3 ;
    - sample_in[0] ( PIN sample_in[0] ) ( sample_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( buffer A ) + USE SIGNAL ;
    - sym_lock ( PIN sym_lock ) ( sample_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
