# Scan inputs 4 of u_lane1 and u_lane2 exchanged
s/( u_lane1 scan_in\[4\] )/( LANE_HELD )/
s/( u_lane2 scan_in\[4\] )/( u_lane1 scan_in[4] )/
s/( LANE_HELD )/( u_lane2 scan_in[4] )/
