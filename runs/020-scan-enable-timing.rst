Scan enable timed in the shift mode
===================================

Both modes held ``scan_en`` by case analysis, low in ``func`` and high in
``shift``. The enable's own switch was therefore timed in neither mode: the
port, its buffer tree of three levels, the select pins of the 9,694 scan
flops, the test enables of the 236 clock gates and the SRAM wrappers'
enable blocks. Only its slew was repaired, at the clock tree stage.

The ``shift`` mode now leaves ``scan_en`` free. Shift, capture and the
switch between them are all timed at the 10 ns shift clock, with the south
edge's input budget of 600 ps on ``scan_en``. The frozen layout is not
changed, and the flow, which times ``func`` alone, does not read the
``shift`` constraints.

The slack-only run ``se_slack`` on the frozen layout of run full4, and a
timing session on the same parasitics for the paths from ``scan_en``, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``shift`` mode
     - ``scan_en`` held high (full4)
     - ``scan_en`` free (se_slack)
   * - setup WNS at SS
     - +8.92 ns
     - +8.29 ns, ``scan_en`` to ``g_pair[0].u_way_pair.u_tag.u_ram/ce_in``
   * - worst hold from ``scan_en``
     - not timed
     - +44.4 ps at FF, +99.5 ps at SS, to a scan flop's ``SE``
   * - hold WNS, all paths
     - FF +12.0 ps
     - FF +12.0 ps (a shift path, as before)

::

    setup/shift/SS pass 8.2912 ns (at least 0), scan_en to g_pair[0].u_way_pair.u_tag.u_ram/ce_in
    u_fill.g_mshr[7].key_q[7]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)  208.34  252.74   44.41 (MET)
    u_inv_tracker.u_request_gate.u_icg/SE (ICGx1_ASAP7_75t_R) 10052.02 1235.42 8816.60 (MET)

The run ``se_misc`` (sdc, constrained, exceptions, clocks, electrical and
crossings on the same layout) passed with the free enable. The ``shift``
Liberty views of both levels were written again and gained setup and hold
arcs on ``scan_en`` (at SS on the frozen level, 721 ps of setup and 203 ps
of hold at the smallest slews). Every other arc of the new ``shift`` views
is within 0.5 ps of the old ones. The hand-off check now requires
``scan_en`` free in ``shift``, and its bad case holds it there.

The frozen level's whole run ``full5`` (``--record``) then gave SIGNOFF
PASS. The ECO level's whole run ``eco_full3`` failed one item, which the held
enable had hidden::

    FAIL  electrical   12 of 13 items passed, 186 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The ECO's new clock gate (``u_regs.u_log_gate.u_icg``) had its test enable on
the ``scan_en`` port net itself, because the copied logic ties it to the port
as the RTL does. The ECO stage now connects it to the buffered test enable of
the nearest frozen clock gate, as the frozen gates are connected. The ECO
stage added four more repair cells on that run (740 of 49,140 instances
touched, 1.51%), its netlist is still proved equal to the patched RTL, and
the whole run ``eco_full4`` is recorded with release 1.2.
