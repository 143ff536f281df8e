tests/scan_shift/scan_shift_check.sv
tests/scan_shift/cdr_rx_scan_tb.sv
