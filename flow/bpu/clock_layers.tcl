# bpu clock routing layers

# Route inner clock nets on M6 and M7, the layers of their wide rule in post_cts.tcl
# The router gives this range only to clock nets that reach no register or macro clock pin,
# so the short inner nets move up as well and the leaves keep M2 to M7. The first pass takes
# about four times as long, and to clear its overflow the router drops the wide rule's track
# cost on a net or two (GRT-0273).
set_routing_layers -clock M6-M7
