Release 3.0
===========

Release 3.0 is a new mask set on release 2.0's floorplan, pinout, clock distribution and
grid. Its RTL carries release 2.1's end-of-run interrupt, and three faults of release 2.1 are
mended in it and in the constraints (Gavdos-DFR design review, rows R3-1 to R3-8):

* Lowering K in traffic overran at the nominal load. FRAME now takes a lower K only while all
  four channels are in reset, and resets to K = 1 so that the start-up write is a raise.
* ``spi_miso`` kept the last bit of a read cut by ``spi_csn``. ``spi_csn`` high now clears it
  with the bit counter.
* Three timing checks were missing from sign-off: the scan-enable tree, ``scan_en`` and
  ``rst_n`` at the scan-state register and the phase counter in the test modes, and the
  falling-edge window of ``dmd_valid``.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Change
   * - RTL
     - Release 2.1's patch in ``dfr_regs`` (the register ``bist_done_seen`` renamed
       ``bist_end_seen``), the FRAME rule and its reset value, ``spi_miso`` and the read shift
       register on the counter's clear, ID 0xDF05
   * - Bench and model
     - The FRAME rule in the model and the register model, K lowered under the channel-reset
       procedure, the new cases of ``overrun_config``, ``spi`` and ``test_mode``
   * - Constraints
     - ``capture.sdc`` leaves the scan enable free. ``tester.sdc`` gives ``scan_en`` and
       ``rst_n`` the tester window and holds the other loads of ``rst_n`` at 1. ``shift.sdc``
       and ``capture.sdc`` no longer hold ``scan_en``. ``flow.sdc`` gives ``dmd_valid`` its
       falling-edge delays and lets the flow time ``rst_n`` into the two test sequencers.
       The limits file is the lock's (``both_edges`` for ``dmd_valid``).
   * - Build
     - ``make signoff`` and CI build and sign off release 3.0 alone. Release 2.1's sign-off
       configuration moved to ``eco/bist_end_irq/signoff.toml``.

Release 2.1 against the new checks
----------------------------------

Release 2.1 was rebuilt from a clean clone at f75f422 (``make release-fix``, 81 minutes at six
threads). Its DEF and netlist came out with run 20's checksums, for release 2.0 and for the
fix. With the lock's limits and the old constraints, sign-off fails on the port budget::

    fail input_delay/func: dmd_valid: set_input_delay lacks one of the clock's edges (-clock_fall -add_delay)

With the new constraints of 1a2b32d, sign-off's slack check fails in both test modes at every
corner::

    fail removal/shift/slow_1p08V_125C: -0.73459 ns (at least 0), rst_n to u_core/u_clock_reset/phase[1]$_DFF_PN0_/RESET_B; 3 of 6 endpoints miss, by 2.201 ns in all
    fail removal/shift/fast_1p32V_m40C: -0.47234 ns (at least 0), rst_n to u_core/u_clock_reset/phase[1]$_DFF_PN0_/RESET_B; 6 of 6 endpoints miss, by 1.988 ns in all

The other new paths of release 2.1 met the new checks, because the flow's own constraints
had timed them before the repair rounds and the rounds did not undo that: ``scan_en`` had
hold delay in front of the scan-state register, and the scan-enable tree had margin. To see
those checks fail, a copy of release 2.1's final database was edited with
``openroad``: the three loads of ``scan_en`` were moved in front of its hold cells, and one
``SCE`` pin of group 0 (``u_core/u_channel_0/u_bank_2/wen_q``) was put behind 24 delay cells.
Sign-off's slack check on that copy, with the new constraints::

    fail hold/shift/slow_1p08V_125C: -1.4865 ns (at least 0), scan_en to u_core/u_clock_reset/scan_state[1]$_DFF_PN0_/D; 3 of 11699 endpoints miss, by 4.273 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.73729 ns (at least 0), scan_en to u_core/u_clock_reset/scan_state[1]$_DFF_PN0_/D; 3 of 11699 endpoints miss, by 2.144 ns in all
    fail setup/capture/slow_1p08V_125C: -8.4436 ns (at least 0), u_core/u_clock_reset/scan_state[2]$_DFF_PN0_/Q to u_core/u_channel_0/u_bank_2/wen_q$_DFF_PN0_/SCE; 1 of 16774 endpoints miss, by 8.444 ns in all

The slack of each new path, read with OpenSTA from sign-off's inputs (its parasitics, the
new constraints), before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path (mode)
     - 2.1 slow
     - 2.1 fast
     - 3.0 slow
     - 3.0 fast
   * - ``rst_n`` removal at the phase counter (shift, capture)
     - -0.735
     - -0.472
     - +0.711
     - +0.094
   * - ``rst_n`` recovery (shift, capture)
     - +4.783
     - +5.385
     - +4.067
     - +5.067
   * - ``scan_en`` hold at the scan-state register (shift, capture)
     - +1.577
     - +0.437
     - +1.451
     - +0.363
   * - ``scan_en`` setup (shift, capture)
     - +2.344
     - +4.366
     - +2.490
     - +4.453
   * - Scan-enable tree, hold (capture)
     - +3.524
     - +1.298
     - +5.431
     - +1.917
   * - Scan-enable tree, setup over one period (capture)
     - +4.557
     - +7.640
     - +2.391
     - +6.907
   * - ``dmd_valid`` from the falling edge, setup (func)
     - +5.765
     - +9.063
     - +5.758
     - +9.049

Run 21a
-------

The first build of release 3.0 (abc3209) was stopped at the start of the repair rounds, when
the review found that the FRAME rule refused the start-up write of K (row R3-6) and FRAME's
reset value changed.

Run 21
------

Run 21 built the layout with ``make gds`` in a fresh clone at 1a2b32d, with an empty home
folder and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``NUM_CORES=8`` in
the environment, in 80 minutes. The clone was then brought to e6385f3, whose later commits
change only the bench, the model and the documents, and ``make signoff`` found every stage up
to date and ran sign-off and the own measurements in 31 minutes::

    SIGNOFF PASS gavdos_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    10 passed, 0 failed

The repair rounds started from -0.787 ns of setup in func at the slow corner (release 2.0:
-0.328 ns) and ended at +0.345 ns. Shift at the slow corner started with two hold misses,
the worst -1.443 ns at an ``SCD`` pin of the formatter, mended by four cells in round 3. The
new test-mode paths met their checks before the rounds: the flow's hold repair, which now
sees ``rst_n`` into the two sequencers, put a delay cell (``hold17901``) and three buffers in
front of the phase counter, and no capture round had a miss to mend.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 and 2.1 (runs 18, 19)
     - Release 3.0 (run 21)
   * - Setup, worst (func, slow)
     - +0.607 ns
     - +0.345 ns (``u_channel_1/u_walker/read_bank[0]`` to ``u_drain_arbiter/outstanding[4]``)
   * - Hold, worst (func, fast)
     - +0.052 ns
     - +0.051 ns (``mac_data[3]`` output), +0.053 ns at SRAM ``A_ADDR``
   * - Hold, shift and capture (fast)
     - +0.092 ns, +0.091 ns
     - +0.073 ns
   * - Removal, worst
     - +0.261 ns
     - +0.094 ns (``rst_n`` at the phase counter, shift and capture, fast)
   * - ``core_clk`` insertion, skew (slow, ``make clock-tree``)
     - 2.090 to 2.443 ns, 0.353 ns
     - 2.067 to 2.600 ns, 0.533 ns
   * - Scan groups (shift)
     - 0.216 to 0.362 ns
     - 0.238 to 0.477 ns
   * - Clock slew, ``dmd_clk`` port skew
     - 109 ps, 0.452 ns
     - 114.5 ps, 0.330 ns
   * - Hold cells
     - 4.46% (1,868)
     - 4.47% (1,884)
   * - Utilization
     - 51.5%
     - 51.6%, 51.4% without the spares
   * - Placed cells
     - 39,013
     - 39,256 (35,516 logic, 1,884 delay, 936 tree, 920 spare)
   * - Spares
     - 690 in 46 clusters, 1.98%
     - 690 in 46 clusters, 1.97%
   * - IR, functional and shift (at 1.25 times)
     - 0.29% / 0.25%, 0.95% / 0.81%
     - 0.29% / 0.25%, 0.88% / 0.85%
   * - Power (workload, slow)
     - 64.90 mW
     - 64.99 mW
   * - Mutants, coverage
     - 90% / 90%, 100% / 98.7% and 99.2%
     - 90% / 90%, 100% / 99.49%

The skew grew because the north band's east feeds of groups 0 and 1 each drive six L2
buffers and 258 to 266 fF, a 0.40 to 0.43 ns stage at the slow corner, so that the bank
registers of channels 0 and 1 behind them are the latest sinks at 2.60 ns. The skew is
inside the specification's 0.6 ns and over the plan's budget of 0.45 ns (Gavdos-DFR
specification, section Clock distribution). The same paths give the worst setup, launched on
channel 1's late clock. Splitting each of these feeds' loads over two buffers would be the
next change to the distribution script, and it was not made for this release.

Chains (730 and 731 flops), shift simulation (5,843 bits, no error), the four-state reset
simulation (ID 0xDF05) and the full-range BIST simulation (four signatures equal to the
model's, 30,738 core cycles) pass. ``signoff run --release`` in the same clone afterwards,
with an ``--out`` of its own, passed in 26 minutes at eight jobs::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gavdos_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` on the final database read back all 14 views. The final files:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``eco/6_final.def``
     - a117a246c6c8d71a38297b29959a465b
   * - ``eco/6_final.v``
     - 0b75200e504f224b0969c8fb04efcfc1

A CI run (``.ci/run`` in a fresh clone with an empty home folder, ``NUM_CORES=4``) passed 7 of
7 steps in 14 minutes at e6385f3, and in 13 minutes at 96b18c0.

Not run: the kit's extra DRC rules (left out above 10,000 cells, as for every release),
capture-mode current and IR, and a bench case for row R3-7, which the reference model would
mispredict.
