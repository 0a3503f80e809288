Port hold and the reference register
====================================

Two answers to the hold miss of 006 were tried. A hold margin of 20 ps for
every repair, in place of 10, inserted 8,526 hold buffers (6,230 in the
clock tree stage and 2,296 at global route) against 4,753, and the flow's
setup estimate at global route fell from 11.0 to 8.9 ps. It was dropped
without a sign-off run.

Instead the routing stage reads the constraints again before its repairs,
so the flow's port delays count from the same register that sign-off will
pick. With the 10 ps margin the run (``--only slack``, out folder ``hold4``)
passed every mode and corner::

    PASS  slack        36 of 36 items passed, 174 s
    figures: period_ns=1.111 setup_slack_ns=0.030719 hold_slack_ns=0.00396

==========================  ========  ========
Figure                      006       this run
==========================  ========  ========
Setup WNS, SS (ns)          +0.0429   +0.0307
Hold WNS, FF (ns)           -0.0002   +0.0040
Hold buffers                4,753     5,321
==========================  ========  ========

Only slack ran here. Hold is met with 4 ps, so a layout change of any size
should be followed by a slack run.
