ECO level's layout timed at 1.0 GHz
===================================

Before any change for the speed grade we timed release 1.2's routed ECO
level (the layout of run ``eco_full4``, rebuilt from commit 96f3df5) with the
grade's functional constraints. They are the released ones with the core
clock at 1,000 ps, and the port budgets, uncertainty and derates unchanged.
The layout was not touched. The slack check of the sign-off command ran on
its own extraction, in both modes at SS, TT and FF (run ``eco_at_1ghz``,
``--only slack``)::

    FAIL  slack        35 of 36 items passed, 407 s
            fail setup/func/SS: -0.10568 ns (at least 0), rst_n to u_regs.wdata_q[27]$_SDFF_PP0_/D; 2789 of 21264 endpoints miss, by 63.54 ns in all

Only the functional mode at SS fails. TT has +39.5 ps of setup slack and FF
+111.3 ps, hold is +5.1 ps at FF as at 0.9 GHz, and the shift mode keeps
+8.29 ns. ``runs/endpoint_classes.py`` sorts the SS endpoints by the class of
their worst path and by the unit of the endpoint:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - class, SS
     - failing
     - worst
     - below +50 ps, failing included
   * - port to register, from ``rst_n``
     - 2,780
     - -105.7 ps
     - 6,306
   * - port to register, from ``mmu_desc_valid``
     - 2
     - -4.2 ps
     - 25
   * - port to register, from ``mmu_desc``
     - 0
     - \+3.5 ps
     - 11
   * - register to register
     - 7
     - -54.7 ps
     - 31
   * - register to port, and macro paths
     - 0
     - \+18.2 ps
     - 0

The ``rst_n`` failures lie in every unit: the hold queue 700, the tracker
398, the fill unit 324, the lookup 296, egress 279, the sweep 231, ingress
160, the way pairs 350 and the registers 41. Their paths have 12 to 16
cells, of which four are hold buffers at the endpoint, and ``rst_n`` reaches
9,726 flops directly. The register-to-register misses start at the fill
response buffer's key (``u_fill.buffer_region``, ``buffer_rid``) and end in
the lookup's S3 verdict (``s3_denied``, -54.7 ps, through the install key
mux in front of the way compare), the hold queue's allocation pointer
(-27.0 ps), the fill drop event and the buffer's valid flag. Two hold queue
entry states from ``s3_tlp`` miss by less than 1 ps. The tracker's ITag
flags (``busy``, ``quarantine``) miss by up to 4.2 ps from ``mmu_desc_valid``.

This sets the grade's RTL work, as the plan expected: the reset first, then
the descriptor's valid and the two key compares of the fill buffer, then
placement. The expected -28 ps of the plan for S3 to the hold queue's
allocation is met closely (-27.0 ps), but its start is the fill buffer's
key and not ``s3_tlp``.
