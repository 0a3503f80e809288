Port comparison of the grade with the ECO level
===============================================

The grade must behave as the ECO level at the ports, cycle for cycle. The
locked bench and the four-state reset check have shown that on the RTL and
the netlists, but nothing had compared the two designs formally. We tried
it with the equivalence checker, the ECO level's RTL as the golden and the
grade's RTL synthesized, in reset mode from 16 cycles of ``rst_n`` low (the
interface's minimum) with ``scan_en`` at 0. The jobs ran from a scratch
folder, with two threads, and are not part of the build.

Whole block
-----------

================================================  ======  ==========================================
Set-up                                            Time    Verdict
================================================  ======  ==========================================
macros compared at their pins                     36 s    differ: ``u_hold_queue.g_bank[0]`` read
                                                          enable, in reset
the same, resets stretched to 16 cycles, and      38 s    the same
the macro pin view of the mutant proofs
the hold queue's register files and the           65 s    differ: ``mmu_eg_handle[0]`` in the first
tracker's side RAM read as their models                   cycles after reset
the same, with the egress and fill request data   1,412 s undecided at the budget, 1,701 registers
masked by their valids                                    without a partner
================================================  ======  ==========================================

The first difference lies inside the reset. The grade's hold queue takes
its reset from a registered copy of ``rst_n``, so in the first cycles of a
reset its read enable still follows the state it had, where the ECO level's
is already low. The data of such a read is not used.

The second is a real difference at the ports. A four-state run of both RTL
copies, 16 cycles of reset and then idle inputs, shows it::

    ECO    cycle 0: eg_valid=0 eg_handle=000 eg_hdr[3:0]=0 | fill_req_valid=0 tag=000 rid=0000 region[3:0]=0
    grade  cycle 0: eg_valid=0 eg_handle=xxx eg_hdr[3:0]=x | fill_req_valid=0 tag=xxx rid=xxxx region[3:0]=x

The grade takes the reset off the egress slots and output word and off the
fill request's key, as the specification's reset table says, so those data
lines are unknown after power-up until the first transfer, while their
valids are low. After a reset in mid-traffic they keep what they held. The
valids, the readies, ``mmu_eg_ur``, ``mmu_eg_prefix_valid``, ``tl_tx_*``,
``mmu_done_*`` and ``reg_rdata`` are zero in both. The interface's section
Handshakes now says that an output's data lines carry meaning only while its
valid is high, and which lines the grade leaves unknown, and the
specification's claim of the same function is stated for valids, readies
and data under a high valid.

With those lines masked the proof ended undecided. It would need invariants
for each payload register that lost its reset and for the key copies that
the grade registers a stage earlier.

Units
-----

Units whose ports the grade's patch leaves as they are:

===============  ==========================================  ======  ==================
Unit             Set-up                                      Time    Verdict
===============  ==========================================  ======  ==================
``ats_regs``     resets of any length after the first        10 s    equal
``ats_ingress``  head TLP, sequence and kind masked by the   26 s    equal
                 head valid
``ats_ingress``  nothing masked                              2 s     differ: the
                                                                     unreset skid
                                                                     entries
``ats_egress``   data masked, with invariants on the live    549 s   undecided
                 slots
===============  ==========================================  ======  ==================

The ingress mask rests on the lookup taking the head only on a grant, which
needs the head valid. That was read from the RTL and not proved in the
block. The hold queue, drain and sweep take the registered reset and differ
in the last cycle of reset under free inputs, and the fill, lookup, way
pairs, overlap table and tracker have ports that the grade's patch changes,
so they were not compared alone.

What was not checked
--------------------

No proof covers the whole block at the ports. The units' proofs are not
part of the build or of CI.
