line_coder_pkg.sv
../../../rtl/cdr_decode_8b10b.sv
tb_decode_8b10b.sv
