b05: the RTL comparison of B's report queue
===========================================

Sign-off's ``rtl`` check failed on stepping B in runs b03, b04 and r12 with
the same 910 registers, while release 1.0 passes it with the same
``rtl/npd_report.sv``. We ran the check alone on B's databases, each trial
with ``signoff run signoff/kranji_npd_b.toml --only rtl --out <its folder>``
(about 4 minutes alone on the machine, against 29 minutes inside r12's full
sign-off), first on the database of release 1.1 and then on a synthesis of a
changed queue.

The two netlists
----------------

The report queue of 1.0's final netlist (r12) and of B's (r12, equal to b04's)
is the same to the flop. Each has 1,040 entry flops, 46 ``tail`` flops and 19
that synthesis named ``merged``, and 16 flops for the two one-hot pointers,
because ``newest_hot[k]`` equals ``write_hot[(k+1) mod 16]`` in every cycle
from reset and synthesis keeps one flop for each pair:

.. list-table::
   :header-rows: 1

   * - RTL registers
     - flop in both netlists
     - its output net
   * - ``write_hot[k+1]`` and ``newest_hot[k]``, k = 1 to 13
     - ``write_hot[k+1]``
     - ``newest_hot[k]``
   * - ``write_hot[1]`` and ``newest_hot[0]``
     - ``newest_hot[0]``
     - ``newest_hot[0]``
   * - ``write_hot[15]`` and ``newest_hot[14]``
     - ``newest_hot[14]``
     - ``newest_hot[14]``
   * - ``write_hot[0]`` and ``newest_hot[15]``
     - ``write_hot[0]`` (reset to one)
     - an unnamed net

``points.txt`` of 1.0's check lists three points, all names found on one
side only (``u_tracker.drift_sum_q[0]``, ``[1]`` and ``sixth_rest[0]``).
B's lists 1,020: 910 entry registers whose next state differs (entries 1 to
13 and 15, 65 bits each), 106 undecided registers in the lanes, the CORDIC and
the two sin/cos units, and four names on one side only. The two entries that
pass, 0 and 14, are the ones whose ``newest_hot`` bit kept a flop of its own
name. So the comparison does not show a difference in the queue's netlist.
The check treats the same merge differently in the larger design, and its
reports do not say why. We did not read the check's code.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - netlist
     - result
   * - base
     - as in r12
     - r12's final ``eco/6_final.odb``
     - 910 of 9,555 registers differ, 212 s
   * - preeco
     - as in r12
     - the routed database before B's setup ECO
     - 910 of 9,555 differ, 221 s
   * - retimed
     - ``[[retimed]]`` with ``u_report.newest_hot`` and the reason that
       synthesis keeps one flop for it and ``write_hot[k+1]``
     - r12's final
     - 910 of 9,556 differ; 18 RTL registers without a partner (the 14
       merged ``newest_hot`` bits and the four of r12)
   * - patience
     - ``patience = 4``
     - r12's final
     - 910 of 9,555 differ, the same 106 undecided
   * - retimed and patience
     - both
     - r12's final
     - 910 of 9,556 differ
   * - a2
     - as in r12; B's queue in ``rtl/npd_report_b.sv``
     - synthesis of commit cf03ac5 (``base/1_synth``, before scan)
     - pass, 7 of 7 items

With ``[[retimed]]`` the check leaves the listed registers unmatched, and
what they feed should rest on its random runs. It still reported the entries
as different, so the documented setting for moved registers does not serve
this merge, and a longer time limit changes nothing.

The fix at the cause
--------------------

The queue held one state twice. B's own copy of the unit, ``npd_report_b``,
keeps ``write_hot`` as its only one-hot register and decodes the entry before
the write pointer from it:

.. code-block:: systemverilog

   assign newest_hot     = {write_hot[0], write_hot[15:1]};

``newest_hot`` loses its reset value and its next-state line. The file is a
copy of the released unit but for these lines and its first two, so a later
fix to either queue must be made in both. Nothing else changes, and the released ``rtl/npd_report.sv`` stays byte for byte, so
``make signoff`` still rebuilds 1.0. The check's report on B's synthesis of
the new RTL:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 191 s
     pass registers 9525 of 9569 registers' next states proved equal to the RTL
     pass random 0 differences from the RTL in 64 random runs of 20000 cycles
     note: not a full proof: 44 of 31369 compare points rest on 20000 random cycles
           (u_prev_ram0.wdata_q[0], u_prev_ram0.wdata_q[10], u_prev_ram0.wdata_q[11] and 41 more)

The 44 points that rest on the random runs are write-data registers of the
previous-group memories, not the queue. On the same synthesis the bench, its
coverage and its mutants pass (15 of 15 runs; 46 s of bench, the same two
survivors as before), ``make b-queue-proof`` proves ``u_report`` equal to
``npd_report_b.sv`` from reset (7,328 cells, ``dprove`` 3.0 s), and its
self-test fails on the planted NOR2, as it must.

.. list-table::
   :header-rows: 1

   * - synthesis
     - logic cells (project's count)
     - flops
     - outline
   * - b02 to r12 (449ea7d)
     - 61,767
     - 9,354
     - die 2,724.48 x 1,375.92 um
   * - cf03ac5
     - 62,049
     - 9,354
     - the same (``plan/outline.mk`` unchanged)

The flop count is the same because synthesis had already merged the pairs.
The cell count moves by 0.5%, nearly all of it in the tracker, where ABC
maps the changed design differently.

This is an RTL change after B's freeze at 449ea7d, with this check's report as
its reason. The outline, pins, macro places and every flow setting stay, and B
is rebuilt and closed again from commit cf03ac5 in the release run r13. The
``tool:`` row is removed from ``signoff/pending``. Not judged in this record:
the check on B's final netlist, which r13 gives.
