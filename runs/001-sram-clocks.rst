SRAM clocks on the register tree
================================

The clock tree is built with the 21 SRAM clock pins taken off ``clk``, and
the pins are put back after the tree stands. These runs stopped after the
clock tree stage and read the flow's own placement estimates at SS and FF.

In the first try each SRAM clock pin went onto the nearest leaf net of the
ungated register tree. The cache bank holds only gated registers (the
pipeline data and the pending tags), so the nearest ungated leaf lay up to
128 um away, and the tag macros were clocked about 150 ps after the
registers. Every SRAM input then missed hold::

    g_pair[0].u_way_pair.u_tag.u_ram/clk on clknet_leaf_103_clk, 127.8 um from its driver
    262.21  network latency u_inv_tracker.done_id_q[4]$_SDFFE_PP0P_/CLK
            448.86 network latency g_pair[0].u_way_pair.u_tag.u_ram/clk
    0 | ... | -135.266 | -24165.190 | g_pair\[0\].u_way_pair.u_tag.u_ram/wd_in[1]

We now give each pin a short chain of BUFx8 cells (one every 30 um at most)
from a point of the ungated tree, with the last buffer just outside the
macro halo at the pin. The tap is chosen by trial: a rough model ranks the
points, the eight best are built in place and timed, the nearest to the
target is kept, and then the size of the last buffer is tuned the same way.
The target is the mean register latency less 10 ps, which eases the read
path out of the macros and the 50 ps hold checks at their inputs. A first
version that tried no chains in place and took a fixed 25 ps or 55 ps a
buffer missed the target by up to 65 ps, because a buffer on a leaf net
costs nearly twice what one on a trunk net does.

=================================  ============  ============
Clock tree stage, flow estimates   nearest leaf  tried chains
=================================  ============  ============
SRAM clock pins off the target     up to +141    -6.5 to +10.4
Hold before repair (ps)            -135.3        -49.9
Hold buffers inserted              4,937         2,091
Setup after repair (ps)            +33.9         +24.1
=================================  ============  ============

Figures after routing are in 006-clock-buffers. Only the flow's estimates
were read here; sign-off did not run on these layouts.
