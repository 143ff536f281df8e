# Loop filter of release 3.0 against release 2.0
read_slang rtl/cdr_loop_gain_pkg.sv old/cdr_loop_filter.sv rtl/cdr_loop_filter.sv loop_filter_pair.sv --top filter_gold --top filter_gate
proc
design -save both
hierarchy -top filter_gold
flatten
opt_clean
design -stash gold
design -load both
hierarchy -top filter_gate
flatten
opt_clean
design -stash gate
design -copy-from gold -as filter_gold filter_gold
design -copy-from gate -as filter_gate filter_gate
equiv_make filter_gold filter_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
