include = "signoff/cdr_lane.limits.toml"
design = "designs/cdr_lane_eco.json"

[files]
synth = "build/eco/cdr_lane/1_synth.v"
def = "build/cdr_lane_eco/final.def"
gds = "build/cdr_lane_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane_shift.sdc"]

# The SRAM of the top's deskew buffer, which the bench of the lane simulates
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane takes its resets already synchronized from the top and has no test mux, so test_mode stays unconnected; the port keeps the lane's test controls equal to the top's"

# Port budgets from the top's floorplan and its measured share in the four placements
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["sample_in"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["sym_*"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["ring_rst_n", "ring_data_in", "ring_frame_in", "lane_id"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_data_out", "ring_frame_out"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 20.0]

# Shift-mode budgets
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Register ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_ack", "u_ring.config_request", "u_ring.reload_ask", "u_ring.status_ack", "u_ring.status_request"]
reason = "handshake flags between the ring and core sides, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
to = ["u_ring.u_core_config.g_group[*].stored"]
reason = "configuration held from request to acknowledge, loaded on the core side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_held.g_group[*].stored"]
reason = "status held from capture to the next request, loaded on the ring side by the synchronized acknowledge"

# The released layout, which the ECO keeps but for the patched cones
# The exceptions are the new transitions and idle count flops and the spare flops, which add clock tree
# sinks, and the released gates of the ramp_q and frequency_q cones that the patch left without loads
# and swept. The patch stage lists the swept gates in build/cdr_lane_eco/reports/2_1_patch.cells.rpt.
[frozen]
start = "build/cdr_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 ECO: new flops u_vote.transitions and u_filter.idle_words, their clock buffers eco_clkbuf*, spare cells spare_*, and the swept gates of the released ramp_q and frequency_q cones"
except = [
  "u_vote.transitions*",
  "u_filter.idle_words*",
  "spare_*",
  "eco_clkbuf*",
  "_11430_", "_11434_", "_11436_", "_11439_", "_11443_", "_11446_", "_11449_", "_11451_",
  "_11453_", "_11455_", "_11470_", "_11472_", "_11475_", "_11478_", "_11481_", "_11483_",
  "_11485_", "_11487_", "_11489_", "_11491_", "_11493_", "_11498_", "_11501_", "_11505_",
  "_11983_", "_11986_", "_11989_", "_11992_", "_11994_", "_11997_", "_11999_", "_12003_",
  "_12008_", "_12011_", "_12014_", "_12019_", "_12023_", "_12027_", "_12030_", "_12032_",
  "_12036_", "_12039_", "_12042_", "_12045_", "_12049_", "_12051_", "_12055_", "_12057_",
  "_10063_", "_11423_", "_11424_", "_11428_", "_11429_", "_11431_", "_11432_", "_11433_",
  "_11435_", "_11437_", "_11438_", "_11441_", "_11442_", "_11445_", "_11448_", "_11450_",
  "_11452_", "_11454_", "_11469_", "_11471_", "_11474_", "_11477_", "_11480_", "_11482_",
  "_11484_", "_11486_", "_11488_", "_11490_", "_11492_", "remap2565", "_11500_", "_11504_",
  "_11725_", "remap2559", "_11975_", "_11980_", "_11984_", "_11985_", "_11987_", "_11988_",
  "_11990_", "_11991_", "_11993_", "_11996_", "_11998_", "_12001_", "_12002_", "_12005_",
  "_12006_", "_12010_", "_12013_", "_12017_", "_12022_", "_12025_", "_12026_", "_12029_",
  "_12031_", "_12033_", "_12035_", "_12038_", "_12041_", "_12044_", "_12048_", "_12050_",
  "_12054_", "_12056_", "rebuffer1822", "rebuffer1823", "rebuffer1824", "rebuffer2040", "fanout2738", "_11013_",
  "_11094_", "_11128_", "_11194_", "_11404_", "_11414_", "_11420_", "_11421_", "_11422_",
  "_11427_", "_11444_", "_11479_", "_11496_", "_11499_", "_11503_", "_11761_", "_11771_",
  "_11953_", "_11954_", "_11955_", "_11956_", "_11973_", "_11995_", "_12000_", "_12007_",
  "_12009_", "_12016_", "_12024_", "_12028_", "_12040_", "_12053_", "rebuffer1619", "rebuffer1633",
  "rebuffer1634", "rebuffer1649", "rebuffer1651", "rebuffer1825", "rebuffer2035", "_10167_", "_11127_", "_11193_",
  "_11418_", "_11419_", "_11440_", "_11476_", "_11502_", "remap2555", "_12004_", "_12021_",
  "_12037_", "_12052_", "rebuffer2046", "_10397_", "_10973_", "_11189_", "_11192_", "_11417_",
  "_11473_", "remap2564", "_11981_", "_12020_", "_12034_", "_12047_", "rebuffer1587", "remap2554",
  "_10382_", "_11191_", "_11415_", "_11416_", "_11957_", "_11968_", "remap2562", "_12015_",
  "_12046_", "rebuffer2386", "remap2563", "_10377_", "_10381_", "_10396_", "_10988_", "_11188_",
  "_11413_", "_12012_", "_12043_", "remap2560", "remap2561", "rebuffer850", "_10376_", "_10380_",
  "_10384_", "_10395_", "_10987_", "_11406_", "_11412_", "_11970_", "_11976_", "_11977_",
  "rebuffer1829", "rebuffer2125", "_10375_", "_10378_", "_10383_", "_10394_", "_10934_", "_10975_",
  "_10986_", "_11012_", "_11403_", "_11405_", "_11411_", "_11952_", "_11959_", "_11961_",
  "_11962_", "_11963_", "_11964_", "_11965_", "_11967_", "_11969_", "_10393_", "_10985_",
  "_11011_", "_11398_", "_11401_", "_11402_", "_11408_", "_11410_", "_11951_", "_11958_",
  "_11960_", "_11966_", "_10984_", "_10999_", "_11010_", "_11025_", "_11397_", "_11400_",
  "_11407_", "_11948_", "_11950_", "_10998_", "_11008_", "_11036_", "_11396_", "_11399_",
  "_11861_", "_11947_", "_11949_", "_11035_", "_11394_", "_11395_", "_11860_", "_11945_",
  "_11946_", "_11033_", "_11034_", "_11056_", "_11393_", "_11748_", "_11850_", "_11859_",
  "_11939_", "_11944_", "_11023_", "_11032_", "_11054_", "_11055_", "_11389_", "_11392_",
  "_11854_", "_11858_", "_11938_", "_11941_", "_11943_", "_11031_", "_11038_", "_11066_",
  "_11093_", "_11187_", "_11388_", "_11391_", "_11853_", "_11857_", "_11936_", "_11937_",
  "_11940_", "_11942_", "_11030_", "_11053_", "_11092_", "remap2544", "_11390_", "_11934_",
  "_11935_", "_11044_", "_11052_", "_11083_", "_11089_", "_11091_", "_11185_", "_11387_",
  "_11759_", "_11760_", "_11923_", "_11931_", "_11933_", "remap2543", "_11043_", "_11051_",
  "_11082_", "_11088_", "_11090_", "_11179_", "_11184_", "_11386_", "_11770_", "_11806_",
  "_11921_", "_11922_", "_11926_", "_11930_", "_11932_", "_11042_", "_11050_", "_11057_",
  "_11070_", "_11173_", "_11178_", "_11181_", "_11183_", "_11769_", "_11779_", "_11784_",
  "_11795_", "_11805_", "_11824_", "_11918_", "_11920_", "_11925_", "_11928_", "_11929_",
  "_11041_", "_11067_", "_11069_", "_11087_", "_11118_", "_11172_", "_11176_", "_11177_",
  "_11180_", "_11182_", "_11777_", "_11823_", "_11836_", "_11906_", "_11915_", "_11917_",
  "_11919_", "_11924_", "_11927_", "_11084_", "_11086_", "_11104_", "_11117_", "_11171_",
  "_11175_", "_11778_", "_11783_", "_11813_", "_11819_", "_11822_", "_11835_", "_11841_",
  "_11862_", "_11904_", "_11905_", "_11910_", "_11914_", "_11916_", "_11065_", "_11099_",
  "_11103_", "_11107_", "_11116_", "_11164_", "_11169_", "_11170_", "_11174_", "_11776_",
  "_11793_", "_11794_", "_11820_", "_11821_", "_11834_", "_11840_", "_11843_", "_11848_",
  "_11892_", "_11900_", "_11903_", "_11909_", "_11913_", "_11060_", "_11064_", "_11081_",
  "_11097_", "_11098_", "_11105_", "_11110_", "_11115_", "_11163_", "_11166_", "_11168_",
  "_11747_", "_11792_", "_11804_", "_11812_", "_11817_", "_11818_", "_11839_", "_11842_",
  "_11847_", "_11889_", "_11891_", "_11899_", "_11901_", "_11902_", "_11907_", "_11908_",
  "_11911_", "_11912_", "_11059_", "_11063_", "_11076_", "_11080_", "_11096_", "_11101_",
  "_11109_", "_11114_", "_11146_", "_11160_", "_11162_", "_11165_", "_11167_", "_11802_",
  "_11803_", "_11811_", "_11816_", "_11837_", "_11838_", "_11845_", "_11846_", "_11852_",
  "_11856_", "_11879_", "_11882_", "_11888_", "_11890_", "_11895_", "_11898_", "_11028_",
  "_11058_", "_11062_", "_11072_", "_11075_", "_11108_", "_11113_", "_11144_", "_11145_",
  "_11155_", "_11159_", "_11161_", "_11742_", "_11810_", "_11815_", "_11844_", "_11872_",
  "_11876_", "_11878_", "_11880_", "_11881_", "_11887_", "_11894_", "_11896_", "_11897_",
  "rebuffer2079", "fanout2691", "fanout2692", "_10374_", "_10392_", "_11001_", "_11049_", "_11071_",
  "_11074_", "_11112_", "remap2522", "_11143_", "_11154_", "_11156_", "_11158_", "_11746_",
  "_11756_", "_11768_", "_11809_", "_11814_", "_11871_", "_11875_", "_11877_", "_11883_",
  "_11886_", "_11893_", "_11135_", "_11137_", "_11142_", "_11151_", "_11153_", "_11157_",
  "_11755_", "_11763_", "_11767_", "_11801_", "_11864_", "_11870_", "_11874_", "_11885_",
  "remap2520", "remap2521", "_11078_", "_11122_", "_11126_", "_11130_", "_11134_", "_11140_",
  "_11141_", "_11147_", "_11150_", "_11766_", "_11800_", "_11808_", "_11855_", "_11863_",
  "_11867_", "_11869_", "_11873_", "_11884_", "_10371_", "_10983_", "_11040_", "_11085_",
  "_11119_", "_11124_", "_11125_", "_11129_", "_11133_", "_11149_", "_11775_", "_11782_",
  "_11797_", "_11799_", "_11807_", "_11866_", "_11868_", "_10368_", "_10391_", "_10982_",
  "_10997_", "_11007_", "_11022_", "_11027_", "_11121_", "_11148_", "_11774_", "_11781_",
  "_11796_", "_11798_", "_11865_", "_10366_", "_10389_", "_10972_", "_10981_", "_10996_",
  "_11006_", "_11021_", "_11068_", "_11073_", "_11754_", "_11772_", "_11773_", "_11788_",
  "_10365_", "_10370_", "_10388_", "_10979_", "_10995_", "_11005_", "_11019_", "_11020_",
  "_11740_", "_11753_", "_11762_", "_11786_", "_11787_", "remap2471", "_10387_", "_10994_",
  "_11004_", "_11737_", "_11752_", "_11785_", "remap2472", "_10386_", "_10978_", "_10993_",
  "_11003_", "_11735_", "_11736_", "_11751_", "_10977_", "_10992_", "_11002_",
]

# Bounds on the ECO's changes
# Added: the 817 gates of the changed cones in the patched synthesis, the 10 new flops and their 2 clock
# buffers, the 176 cells of the new logic's repair and 72 spares (9 groups of 5 gates, a flop and 2 tie
# cells). Removed: the 780 gates of the same cones in the released layout. No start cell may move.
[[goal]]
figure = "cells_added"
max = 1077

[[goal]]
figure = "cells_removed"
max = 780

[[goal]]
figure = "cells_moved"
max = 0
