==========================================
Hand-off: failure reports and make signoff
==========================================

1. Failure reports of the four-state simulator
==============================================

The project's own benches and checks run on two simulators. The two-state
simulator (Verilator) stops a run at a failed assertion and exits 1, as
every late-load copy of ``make lp-late-load-faults`` shows. The four-state
simulator reports a failed assertion, an ``$error`` or a ``$fatal`` and
goes on to the bench's own end, which can still print BENCH PASS. It then
exits 1, and it exits 0 where an assertion's fail action is only a
``$display`` or a ``$warning``. No assertion of the RTL or the benches has
such an action, so no run seen here passed on an exit code of 0 with a
failure in its log, but only the power recovery's verdicts read the log
for the report. An earlier note in the power recovery's make rules said
that such a run ends with 0. It was not borne out and is corrected.

Every own four-state run now takes the status 1 where its log holds an
error, fatal or failed-assertion report, whatever the exit code. The
wrappers that run the simulator set the status, so every judge that reads
it fails on a report. The wrappers were found by reading every make file
and script that ``make signoff``, ``make ci`` and the releases' checks
call. The table below lists each kind of run, the targets that run it and
the target that shows it failing on a bad input.

================================  ==================================  ===========================
Run                               Targets                             Bad input
================================  ==================================  ===========================
``tb/run.sh --four-state``        ``tb/run.sh`` by hand               ``sim-report-bench``
Four-state reset check            ``checks`` of every release         ``sim-report-checks``
Scan shift simulation             ``checks`` of every release         ``sim-report-checks``
Register-file slice bench, RTL    ``rf-r1-fault``,                    ``rf-sim-report-faults``
                                  ``rf-read-enable-fault``,
                                  ``rf-write-enable-fault``
Register-file slice bench,        ``rf-clock-watch-netlist``          ``rf-sim-report-faults``
netlist
Power recovery's benches          ``lp-bench``, ``ci-lp``             ``lp-sim-report-faults``
Macro clock watch                 ``lp-clock-watch-rtl``,             ``lp-sim-report-faults``
                                  ``-netlist``, ``-ungated``,         (RTL form)
                                  ``-faults``, ``-cases``
Mutants' bench script             ``lp-patch-mutants``                ``lp-sim-report-faults``
================================  ==================================  ===========================

Each bad input adds ``tests/cases/sim_report_fire.sv``, an assertion that
fails at 100 ns, as a second top of the run, and drops the simulator's exit
code with ``tests/cases/sim_exit_zero.sh``, so that only the report can
fail the run. The reset and scan checks are also run with the exit code
kept. Every bad input failed its run for the report, as the lines below
from ``make sim-report-faults`` show.

::

   framing    verilator pass   1.99 s
   framing    four-state FAIL   2.42 s
   FAIL four-state: run status 1, see build/checks/sim_report/zero/four_state/rtl/sim.log
   FAIL simulation status 1, see build/checks/sim_report/zero/scan/ctn_slice/sim.log
          Time: 100000  Scope: sim_report_fire.must_fire

The scan shift check judged the chains from the log alone and never read
the run's status, so a run that failed an assertion after shifting could
pass. Its judge now fails on a status other than 0. The two-state runs
were left as they are: ``tb/run.sh`` is a locked file, and its two-state
runs rest on the exit code and on BENCH PASS, as do the late loads, the
statistics hold's mutants and the register-file model test.

Every changed check was run again on the layouts of the build folder at
commit c122b32, and every one passed with its earlier figures. The
four-state reset and scan checks of release 1.0 (4 of 4 and 24 of 24
chains), the register-file faults and the netlist clock checks, the 16
bench runs of the power recovery, the clock watch on its RTL and on both
final netlists (40 macros), and the 22 runs of ``tb/run.sh --four-state``
passed. The patch mutants gave 38 of 41 caught and the same 3 listed
misses, in 136 s. The watch's netlist, ungated, fault and case runs share
the status line of the RTL form, and only the RTL form was run with the
bad input.
