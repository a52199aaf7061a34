Run 08: the late change as an ECO on the frozen layout
=======================================================

The late change adds an 8-bit cycle-age count to each branch's ``swap_ctrl``
and reads it at ``CYCLE_AGE``. It lives in ``eco/`` as patches to the RTL, the
documents, the unit benches and the chip bench, which ``make`` applies to a copy
in ``build/eco/src``. The same clean ``make signoff`` as run 07 (commit
@COMMIT@) synthesized the changed RTL, patched the frozen routed database of
run 07 and signed the result off as ``godavari_eco``.

.. code-block:: text

@EXCERPT@

How the patch is found
----------------------

``scripts/eco_cones.py`` simulates the frozen layout's netlist, the frozen
synthesis and the changed synthesis over 131,072 random vectors of register,
port and macro outputs. An input of a register, clock gate, macro or pad whose
function differs between the two syntheses is a changed endpoint. Its new cone
is copied into the database only down to nets of the layout that compute the
same function, and a register input whose new function is its old one joined
with one or two new terms keeps its old net and gets one gate. New registers
take spare flops on the same gated clock, and new gates take a spare cell of
their kind within 150 um.

A first plan with 4,096 vectors joined five read data inputs to nets that
differ from the wanted ones only on rare inputs. The sign-off's equivalence
check failed those five registers, and the team's equivalence checker found
the same five points. With 131,072 vectors the plan changed there, and
equivalence passed.

A first layout missed setup by 1.42 ns on the new counters, whose gates were
spread over the channel on the smallest spare cells, and loaded one reset
buffer with 39 pins. The ECO stage now repairs the new logic with every frozen
cell dont_touch and locked: slew, fanout and capacitance first, then setup and
hold. The router also shifted three frozen cells by one site beside crowded
pins, so the frozen cells stay locked until the rows are filled again.

Changes against the frozen database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Changed endpoints (32 new registers, 8 read data inputs, 4 clock gate enables and the rest of the new registers' inputs)
     - @ENDPOINTS@
   * - New registers on spare flops
     - 32 of 52
   * - New gates on spare cells
     - @SPAREGATES@
   * - Cells added (new gates and repair buffers)
     - @ADDED@
   * - Cells removed
     - @REMOVED@
   * - Cells resized
     - @RESIZED@
   * - Frozen cells moved
     - @MOVED@
   * - Nets rerouted
     - @REROUTED@
   * - Old clock gate enables left without loads, in place
     - 4

Timing and checks of ``godavari_eco``
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07, frozen
     - Run 08, ECO
@TABLE@

The ECO's netlist is proved equal to the changed RTL by the sign-off's
``rtl`` check, and to the changed synthesis register by register by its
``equiv`` check. ``make eco-equivalence`` runs the team's equivalence checker
on the same netlist: @ECOEQ@

What was not checked
--------------------

* The 32 new registers are not on the scan chains, since the spare flops are
  plain flops. Scan covers the frozen logic as before.
* The kit's extra DRC rules and the antenna values of pad inputs, as in run 07.
