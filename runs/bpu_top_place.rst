Top placed at 1.25 ns
=====================

The top was placed with the partition's views written from its placed
database (ABSTRACT_SOURCE 3_place, one corner a session, no driving cell). The
die is 357.696 x 237.696 um (1.505), the column 54.432 um wide, the plain
channels 10.776 um high. The sensor's origin is (173.848, 110.848), so its
centre is the die centre (178.848, 118.848).

``make top-timing`` on 3_place, functional constraints, slow corner, ideal
clock, placement parasitics::

    placed bpu 3_place: setup -13.3 ps, tns -13.3 ps, hold -2.0 ps, 28774 cells,
    3884.6 um2, slvt 16.4%, scan flops 3664, plain flops 0

One endpoint fails. The path starts at the rewind count register and ends at a
fold register of the longest weight table::

    u_history.rewind_count_q[0]/QN            64 ps
    place6355, _27633_, place6151, place6149  264 ps  (fanout 10, 7, 25, 25)
    shift select (OA211, OR3, AND3, AO21)     423 ps
    fold XOR tree (10 levels of XOR2/XNOR2)   1110 ps
    select into the register                  1197 ps
    u_history.g_weight[31].g_long.fold[0]/D   slack -13.3 ps

The cause is in the RTL. A rewind shifts the history by a count that arrives
from a register in the same cycle, and the 512-bit fold follows the shift, so
the count fans out to every bit before the XOR tree starts. Decoding the count
into a one-hot select register at the edge that accepts the rewind would take
the buffers and the decode (about 250 ps) off the path.

The global route of this database (``make top-grt``) found overflow after its
first pass and was stopped by hand at extra iteration 13 of 50, after five
minutes, so the column's track demand past the sensor row is not yet proved.
Its congestion report still has to be read before the clock tree.
