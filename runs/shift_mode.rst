Scan shift and the reset bypass
===============================

S1 ran the sign-off command's slack check on B12 and failed in the shift
mode by -11.158 ns at every corner, on one endpoint:

.. code-block:: text

   presetn -> u_apb_reset (test-mode bypass mux) -> ... -> apb_pready
   bounded by set_max_delay 12.35 against a 20 ns output budget

In test mode the reset synchronizer passes the port straight through, so
``presetn`` reaches ``apb_pready`` through logic alone. S2 held both resets
at 1 in shift, which met timing but left the shift entry of the reset
crossings matching nothing, so ``crossings`` failed. S4 keeps the resets
free in shift and adds one false path, from ``presetn`` to ``apb_pready``
in the shift mode only, with its reason in ``constraints/case_shift.sdc``:
the reset is held inactive for the whole of shift. Slack, crossings,
exceptions and constrained then passed in both modes.

===  ==========================  =============  ==========
run  shift constraint            shift setup    crossings
===  ==========================  =============  ==========
S1   none                        -11.158        --
S2   resets held at 1            met            fail
S4   one false path, reasoned    met            pass
===  ==========================  =============  ==========
