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
Register-file top and slice       ``rf-bench``, ``ci-rf``             ``rf-bench-faults``
benches, RTL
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

2. make signoff from a clean checkout
=====================================

``make signoff`` was run on commit c122b32 in a fresh clone, with its
build folder a link to a new, empty folder under /var/cache and HOME an
empty folder, with the commands below. It started at 08:08 UTC, ended at
11:31 UTC after 203 minutes, and exited 0.

.. code-block:: text

   git clone REPOSITORY clone && cd clone && git checkout c122b32
   ln -s /var/cache/EMPTY_FOLDER build
   HOME=EMPTY_HOME make signoff

A first start with an emptied environment (``env -i``) stopped at once,
since synthesis reads the flow scripts' folder from ``FLOW_HOME``. The run
was started again in the machine's environment with HOME alone emptied, as
a user of this machine would run it, and the README now names both
variables.

In its first 44 minutes it rebuilt releases 1.0 to 1.5 from the sources to
GDS and built the six hand-off sets one at a time, each with the own
checks on which its set depends. It then signed off the seven groups side
by side, two jobs each (``SIGNOFF_GROUPS = 7``, ``SIGNOFF_GROUP_JOBS =
2``), and the power recovery's group ran its window, whole-run and
baseline runs three at a time. Every configuration gave SIGNOFF PASS, as
the table below gives with sign-off's own figures.

======================  ========  ======  ========  =======  =======
Configuration           Verdict   Passed  Setup     Hold     IR drop
======================  ========  ======  ========  =======  =======
``ctn_slice``           PASS      29      +36.2 ps  +10.1    0.30%
``tobago_ctn``          PASS      30      +64.2 ps  +12.7    1.95%
``ctn_slice_eco``       PASS      30      +27.2 ps  +10.1    0.30%
``tobago_ctn_eco``      PASS      31      +64.2 ps  +12.7    1.95%
``ctn_slice_compact``   PASS      29      +19.3 ps  +9.5     0.29%
``tobago_ctn_compact``  PASS      30      +37.8 ps  +12.6    2.06%
``ctn_slice_1250``      PASS      29      +40.9 ps  +10.0    0.32%
``tobago_ctn_1250``     PASS      30      +24.1 ps  +9.4     1.87%
``ctn_slice_rf``        PASS      29      +27.6 ps  +6.8     0.22%
``tobago_ctn_rf``       PASS      30      +16.9 ps  +10.7    1.30%
``ctn_slice_metal``     PASS      30      +27.1 ps  +10.1    0.30%
``tobago_ctn_metal``    PASS      31      +64.2 ps  +12.7    1.95%
``ctn_slice_lp``        PASS      29      +41.5 ps  +10.3    0.44%
``tobago_ctn_lp``       PASS      30      +48.5 ps  +12.2    1.88%
``ctn_slice_lp_run``    PASS      29      +41.5 ps  +10.3    0.26%
``ctn_slice_lp_base``   PASS      29      +27.1 ps  +10.1    0.55%
======================  ========  ======  ========  =======  =======

The top's whole-run and baseline power runs (``--only power``) gave
240.77 and 407.43 mW, as recorded. The savings check passed at both
levels, and failed on each of its three faulty reports:

.. code-block:: text

   PASS total power saving 12.39 mW, at least 11.0 mW
   PASS cell power 11.594 mW, baseline 11.879 mW
   PASS total power saving 72.70 mW, at least 65.0 mW
   PASS cell power 7.916 mW, baseline 8.353 mW

Every own check of every release passed, and each bad input failed its
check. Flat timing gave +20.3, +28.0, +14.2, +28.8, +9.1, +20.3 and
+32.3 ps of setup for the late change, the closed design, the compact
derivative, the speed grade, the register-file derivative, the hold and
the power recovery, with 9.4 to 10.8 ps of hold. All 26 scan shift runs
shifted every chain (4 of 4 in the slices, 24 of 24 at the tops), all 26
four-state reset runs on the releases' RTL and netlists passed, 11
equivalence proofs gave EQUIVALENT and release 1.0's slice was shown
unequal to the hold's RTL, as it must be. The hold's 7 mutants and 38 of
the power recovery's 41 were caught, with the same 3 listed, and the three
new targets of section 1 failed each bad input. Some checks ran twice,
once for a hand-off set and once in their release's group.

The DEF, netlist, SPEF and GDS of the 14 levels are byte for byte those of
the recorded runs' build folder (56 files). The hand-off sets of release
1.0, the register-file derivative and the power recovery (46 files each)
are identical to those kept there. The sets of the compact derivative, the
speed grade and the hold were not kept in that folder and were not
compared. Every figure that runs/signoff.csv records matched to its six
digits, so each run's record check passed and the file is unchanged, and
the setup, hold and drop of every configuration are those that the
release notes give.

The lowest free memory seen in the run was 2.0 GB of 48 GB, at about
09:50 UTC, when the tops' DRC overlapped with the power recovery's three
runs. Seven groups of two jobs are therefore at the limit of this machine.

3. Not run
==========

The release bars (``signoff run --release``) were not run again, since
``make signoff`` does not run them. ``tb/run.sh``'s two-state runs had no
bad input of the kind of section 1. DRC is sampled, as in each release.
