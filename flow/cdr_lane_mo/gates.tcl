# Release 1.2 gates on the spare cells

# The patched RTL adds three registers to the lane's ring block: the idle restart collected between
# status captures (events_collected[3]), its copy held for the ring side (held_idle_restart), and
# LANE_STICKY bit 3 (sticky[3]). Each register takes the spare flop of one group with that group's
# multiplexer as its scan input, and its logic comes from the gates of groups 0_1, 1_0, 1_1 and 1_2. The design
# nets named here are those of the release 1.1 layout. Each gate's function is given above it.

# Nets of the new logic
mo_new_nets {
  u_ring.events_collected[3] u_ring.held_idle_restart u_ring.sticky[3]
  mo_collect_idle_n mo_collect_next mo_held_load mo_held_next
  mo_sticky_write_n mo_sticky_clear mo_sticky_clear_n mo_sticky_keep_n mo_sticky_set_n mo_sticky_next
  mo_read3_n mo_read3
}

# Collect the idle restart between status captures, group 0_1
# idle_words[8] marks every word of a restart, because the count stops at 256. net767 is high in a core
# reset and at a status capture, as for the other collected events.
mo_spare spare_0_1_8_dfrbpq_1 {Q u_ring.events_collected[3]}
# mo_collect_idle_n = !(events_collected[3] | idle restart)
mo_spare spare_0_1_3_nor2_1 [list A u_ring.events_collected[3] B [[mo_pin_net {u_filter.idle_words[8]$_SDFFE_PP0P_} Q] getName] Y mo_collect_idle_n]
# mo_collect_next = !(mo_collect_idle_n | net767)
mo_spare spare_0_1_5_a21oi_1 {A1 mo_collect_idle_n A2 mo_collect_idle_n B1 net767 Y mo_collect_next}

# Hold the collected restart at the status capture, groups 1_1 and 1_2
# The flop runs on the free core clock and keeps its value through a multiplexer, because every gated
# clock of the held status has its fanout limit of loads. net767 enables it, and net2334 is high in a
# core reset.
mo_spare spare_1_1_8_dfrbpq_1 {Q u_ring.held_idle_restart}
# mo_held_load = !(mo_collect_idle_n | net2334)
mo_spare spare_1_1_3_nor2_1 {A mo_collect_idle_n B net2334 Y mo_held_load}
# mo_held_next = net767 ? mo_held_load : held_idle_restart
mo_spare spare_1_2_6_mux2_1 {A0 u_ring.held_idle_restart A1 mo_held_load S net767 X mo_held_next}

# Set, clear and reset LANE_STICKY bit 3, groups 0_1, 1_0 and 1_1
# The write decode takes the near group 1_1 and the write qualifier ahead of its buffer (_01532_, which
# rebuffer750 drives onto net750), because a ring port's path through it was the worst of its port group.
# The snapshot set, which no port reaches, takes the far group 0_1.
# _01172_ decodes address 0x08, _01532_ qualifies a write, _01244_ is write data bit 3 inverted, _01460_
# loads a status snapshot and net564 is high in a ring reset.
mo_spare spare_1_0_8_dfrbpq_1 {Q u_ring.sticky[3]}
# mo_sticky_write_n = !(address 0x08 & write)
mo_spare spare_1_1_1_nand2_1 {A _01172_ B _01532_ Y mo_sticky_write_n}
# mo_sticky_clear = write & address 0x08 & data bit 3
mo_spare spare_1_0_3_nor2_1 {A _01244_ B mo_sticky_write_n Y mo_sticky_clear}
mo_spare spare_1_0_4_inv_1 {A mo_sticky_clear Y mo_sticky_clear_n}
# mo_sticky_keep_n = !(sticky[3] & !clear)
mo_spare spare_1_0_1_nand2_1 {A u_ring.sticky[3] B mo_sticky_clear_n Y mo_sticky_keep_n}
# mo_sticky_set_n = !(snapshot load & held_idle_restart)
mo_spare spare_0_1_1_nand2_1 {A _01460_ B u_ring.held_idle_restart Y mo_sticky_set_n}
# mo_sticky_next = !((mo_sticky_keep_n & mo_sticky_set_n) | ring reset)
mo_spare spare_1_0_5_a21oi_1 {A1 mo_sticky_keep_n A2 mo_sticky_set_n B1 net564 Y mo_sticky_next}

# Read LANE_STICKY bit 3, group 1_1
# Read data bit 3 is the OR of _01253_ and _01260_ at the o21ai _09438_, and both are low at address
# 0x08, so the new term joins _01253_ there.
# mo_read3 = _01253_ | (address 0x08 & sticky[3])
mo_spare spare_1_1_5_a21oi_1 {A1 _01172_ A2 u_ring.sticky[3] B1 _01253_ Y mo_read3_n}
mo_spare spare_1_1_4_inv_1 {A mo_read3_n Y mo_read3}
mo_rewire _09438_ A1 _01253_ mo_read3

# Clock, reset pin and scan of the three flops
mo_clock spare_0_1_8_dfrbpq_1 {u_ring.events_collected[} $max_fanout
mo_clock spare_1_1_8_dfrbpq_1 {u_ring.events_collected[} $max_fanout
mo_clock spare_1_0_8_dfrbpq_1 {u_ring.sticky[} $max_fanout
foreach flop {spare_0_1_8_dfrbpq_1 spare_1_1_8_dfrbpq_1 spare_1_0_8_dfrbpq_1} { mo_reset_inactive $flop $max_fanout }
mo_scan_flop spare_0_1_8_dfrbpq_1 spare_0_1_6_mux2_1 mo_collect_next mo_collect_scan $max_fanout
mo_scan_flop spare_1_1_8_dfrbpq_1 spare_1_1_6_mux2_1 mo_held_next mo_held_scan $max_fanout
mo_scan_flop spare_1_0_8_dfrbpq_1 spare_1_0_6_mux2_1 mo_sticky_next mo_sticky_scan $max_fanout
