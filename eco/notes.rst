Poisoned-fill ECO: patches and test
===================================

The ECO level of ats_checker stops installing poisoned fill responses,
denies the requests that wait on them and logs the key of the last one. Its
behaviour is given in the Seashore-ATS interface, section Poisoned-fill ECO,
and its design in the Seashore-ATS specification, section Late change. The
frozen RTL, model and bench stay as they are, and the ECO level is built from
a patched copy.

Files
-----

============== ==============================================================
File           Contents
============== ==============================================================
rtl.patch      the RTL change, in ats_fill, ats_hold_queue, ats_lookup,
               ats_egress, ats_regs and the wiring in ats_checker, with
               each change of a frozen register's input in a kept wire
               (Seashore-ATS specification, section Late change)
model.patch    the reference model: poisoned fills deny their waiters and
               install nothing, and log reads are checked
tb.patch       the bench: the poison run becomes the poisoned-fill test, and
               the counter case of the registers run expects the refills
design.json    the ECO level's design description, naming the patched copy
eco.mk         the rules below
============== ==============================================================

``make eco-src`` copies ``rtl/``, ``model/`` and ``tb/`` into
``build/eco/src`` and applies every patch here with ``patch -p1`` and no
fuzz. It stops when a patch does not apply cleanly. Only files whose content
changed are replaced, so later stages see their times change only then.

A patch is made with ``diff -u`` between a clean copy and the edited one,
with the labels ``a/PATH`` and ``b/PATH``, and is made again whenever the
frozen file under it changes.

Poisoned-fill test
------------------

The bench's run ``+test=poison`` is the poisoned-fill test at the ECO level.
These rules run it in the simulator with the ECO bench.

====================== ================================== ==================
Rule                   Design                             Passes when
====================== ================================== ==================
eco-test-rtl           patched RTL                        the test passes
eco-test-frozen-rtl    frozen RTL                         the test fails
eco-test-eco           ECO routed netlist                 the test passes
eco-test-frozen        frozen routed netlist              the test fails
====================== ================================== ==================

A run on the frozen design counts as failing only when it reaches the end
and reports the waiters of the first poisoned fill leaving without UR. A run
that does not compile or does not finish fails the rule.
