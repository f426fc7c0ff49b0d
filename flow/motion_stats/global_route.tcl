# GLOBAL ROUTE
source $::env(FLOW_LIB)/../motion_stats/fanout.tcl

# The ring's select trees lost 27 ps between global and detailed route in route run 11 (u_ring/read_macro_q into
# u_broadcast/queue, +4.3 ps estimated, -22.3 ps routed), from the vias of nets that the router takes over M2 and
# M3. About 45 ps of those paths is u_ring's wire, so repair here takes that wire 1.6 times late and leaves the
# paths the margin that routing takes from them. Sign-off reads its own SDC and sees none of this.
# The flow writes the derate into every later stage's SDC, so the ECO stages clear it before they time.
set_timing_derate -late -net_delay 1.6 [get_nets u_ring/*]
