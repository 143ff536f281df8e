# Pins of sample_l1[7] and sample_l1[8] exchanged
s/^    - sample_l1\[7\] + NET sample_l1\[7\] /    - SAMPLE_HELD + NET SAMPLE_HELD /
s/^    - sample_l1\[8\] + NET sample_l1\[8\] /    - sample_l1[7] + NET sample_l1[7] /
s/^    - SAMPLE_HELD + NET SAMPLE_HELD /    - sample_l1[8] + NET sample_l1[8] /
