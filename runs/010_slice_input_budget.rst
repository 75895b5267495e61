.. =============================================================================
.. 010_slice_input_budget.rst : slice input budget and the whole sign-off run
.. =============================================================================

==============================================
Run 010: Slice Input Budget and Whole Sign-off
==============================================

1 Failure
=========

On the layout with the denser grid of run 008, sign-off missed setup by
1.9 ps on three endpoints (run 009). The repair stage reported the same
paths before its work, at -12.0 ps, and could not shorten them:

.. code-block:: text

    0 |  0 |  0 | 0 | 0 | 0 | +0.0% | -12.044 | -73.4 | 7 | u_request_buffer.write_pointer$_SDFFE_PP0P_/D
    final |  0 |  3 | 0 | 0 | 0 | -0.0% | -10.721 | -38.9 | 7 | u_request_buffer.write_pointer$_SDFFE_PP0P_/D

2 Diagnosis
===========

Every failing path starts at ``req_addr`` and runs through S0's arbitration,
bank reservation and hazard match into the request buffer's pointers and
the response bookkeeping, 17 cells after the 260 ps input budget. The
request bus feeds S0 in the cycle it arrives, so the slice has the period
less the budget for that logic. The register at the end of the worst path
had already been clocked one buffer later by the repair stage, and its
clock pin had the largest arrival of the slice (253.2 ps), so no more
useful skew was left there.

The 260 ps budget was set before the top was placed. The top drives every
slice input from a register of its own in the spine, and the budget is the
top's share of the period from that register's clock to the slice pin.

3 Fix
=====

The slice's input budget is 240 ps (``constraints/ports/slice.sdc`` and the
port entry of ``signoff/l2_slice.toml``), which gives S0 20 ps more. The top
now has 20 ps less to reach a slice pin, and its registers that drive slice
inputs must stand beside the slice. The output budget stays at 440 ps. The
slice was rebuilt from synthesis with the new budget (7 min at 8 threads).

4 Result
========

The table compares the last two layouts at the slow corner. Both whole
sign-off runs used ``signoff run signoff/l2_slice.toml``; run 009 ran only
slack, electrical and routing.

=========================  ===========  =====================
Figure                     Run 009      Run 010 (whole run)
=========================  ===========  =====================
Setup slack, func, SS      -1.9 ps      +8.9 ps
Hold slack, func, FF       +9.9 ps      +9.3 ps
Static drop, VDD and VSS   0.34%        0.34% (2.40 mV)
Router violations          0            0
DRC and LVS                not run      pass
Power, workload            not run      154.1 mW
Synthesized cells          41,921       43,055
=========================  ===========  =====================

Every check of the whole run passed except the mutants, which caught 24 of
30 against a bar of 85%. The survivors lie in the write-combining buffer's
merge match, the drain walker's done flags, the miss check's set compare
and the reset values of the sector state; they stand in ``signoff/pending``.
The record check failed only because ``runs/signoff.csv`` held the figures
of run 005.
