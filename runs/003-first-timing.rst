First sign-off of the routed layout: structure, slack, electrical, clocks
=========================================================================

This run (``--only structure,slack,electrical,clocks``, out folder
``first_timing``) read the first clean route. Slack and clocks passed at
every corner in both modes. Two checks failed::

    fail constant_output: 114 constant outputs not listed under [[allow]] what = "constant_output":
         tl_tx_data[0], tl_tx_data[10], tl_tx_data[1], tl_tx_data[2], tl_tx_data[3] and 109 more
    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
         reg_wdata[28], reg_wdata[29], reg_wdata[30], reg_wdata[31]
    fail port_buffers: 1 ports meet logic with no buffer or pad between: mmu_desc_valid

The constant outputs are the fixed fields of the Invalidate Request header
and PASID prefix and the reserved low payload bits. No register is wider
than 28 bits. Both are now listed in the sign-off configuration with their
reasons. ``mmu_desc_valid`` had lost its input buffer when placement rebuilt
the logic behind it. The clock tree stage now puts a buffer on every
switching port that meets a gate, and keeps every port buffer out of later
repairs.

==========================  ==========
Figure                      this run
==========================  ==========
Setup WNS, SS (ns)          +0.0587
Hold WNS, FF (ns)           +0.0045
Port skew (ns)              0.039
==========================  ==========

The other checks did not run.
