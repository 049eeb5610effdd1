Run 20 and the crosstalk bound of release 2.1
=============================================

Run 20 repeats run 19 on a replaced machine (Debian 13.6, with OpenROAD 26Q2, Yosys 0.69,
KLayout 0.30.8, Icarus Verilog 13.0 and ``signoff`` 1.6d, as before). It is ``make signoff`` in
a fresh clone at 3c0fd6f, whose flow files are release 2.1's (b554026), with an empty home
folder and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``NUM_CORES=8`` in
the environment. Its release 2.1 database then served the first crosstalk bound of a metal
fix, which run 19 had left out.

Run 20
------

It took 130 minutes and every step passed::

    SIGNOFF PASS gavdos_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gavdos_dfr_bist_end_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    20 passed, 0 failed

The run renewed ``runs/signoff.csv``, and the file came out byte for byte as committed from
run 19, so both releases give run 19's figures. The edit logged the same lines as in run 19
(644 free spares, five gates, two held nets routed again in the second try, no marker on the
16 routed nets), and every own measurement gave run 19's figures. Synthesis to detailed
placement took 3 minutes, the clock distribution and routing 17, the repair rounds and final
stage of release 2.0 32, its seal ring and fill 4, and the fix 8 to its sealed GDS. ``signoff run`` took 27 minutes for
release 2.0 and 26 for release 2.1. The final files, for a later run to compare:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - Release 2.0 ``eco/6_final.def``
     - f7c70641208f91c83408d99c45c734bd
   * - Release 2.0 ``eco/6_final.v``
     - 8d88bbda4da0eced8dc3bad5046a2d61
   * - Release 2.1 ``bist_end_irq/6_final.def``
     - e37e3c13594ec02f18658758133cc798
   * - Release 2.1 ``bist_end_irq/6_final.v``
     - 86395fbbd313935f58e1b6669e192bab

``signoff run --release`` on the fix's configuration, in run 20's clone afterwards with an
``--out`` of its own, passed in 27 minutes at eight jobs::

    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS gavdos_dfr_bist_end_irq: 31 passed; not applicable: rebuilt, levels, faults

A CI run (``.ci/run`` in a fresh clone with an empty home folder, ``NUM_CORES=4``) passed 9 of
9 steps in 11 minutes at 3c0fd6f, and again at 70494a6.

Crosstalk bound
---------------

Sign-off grounds every coupling capacitor, so run 19 could not show what the longer wires of
``_13230_`` (162 to 232 um) and ``_13737_`` (5 to 82 um) do to their neighbours' delay.
``make fix-crosstalk`` (f8dce46, Gavdos-DFR integration notes, section Crosstalk bound) writes
the coupling on the 16 routed nets at twice and at zero its value and times each mode and
corner with both. It was run on run 20's release 2.1 database with the tools of f8dce46 while
sign-off ran, in five minutes. The extraction holds 362,823 coupling capacitors, each written in
the sections of both its nets. 1,026 of these entries have an end on a routed net, on 238
nets in all. Each path through a changed net or a neighbour of 0.5 fF or more was timed, 46
nets at the slow corner (16 changed, 30 neighbours) and 40 at the fast one.

Worst slack of the design in ns, unscaled and with the worse of the two scalings:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup, bound
     - Hold
     - Hold, bound
   * - func, slow
     - +0.6075
     - +0.6075
     - +0.1730
     - +0.1730
   * - func, fast
     - +5.0697
     - +5.0694
     - +0.0518
     - +0.0518
   * - shift and capture, slow
     - +0.6650
     - +0.6614
     - +0.3576
     - +0.3576
   * - shift and capture, fast
     - +3.6475
     - +3.6463
     - +0.0907
     - +0.0895

The unscaled figures agree with sign-off's for release 2.1 to the picosecond. Setup in the test
modes at the slow corner moves by 3.6 ps and hold at the fast corner by 1.2 ps, because the new
wires couple to the leaf net ``clock_1_centre_west_0_l1_1_5_net`` (2.1 fF at the slow corner)
and move clock arrivals by up to 5.3 ps. The largest change on a path through a timed net is
0.45 ns of setup through ``_13230_`` (shift, slow, from +24.48 to +24.03 ns) and 0.18 ns of
hold through it (capture, slow, from +2.00 to +1.82 ns). The lowest slack through any of these
nets under either scaling is +3.407 ns of setup (``_12043_``, func, slow) and +0.186 ns of hold
(``u_core/u_regs/symbols_discarded[61]``, fast)::

    crosstalk: PASS, func slow
    crosstalk: PASS, func fast
    crosstalk: PASS, shift slow
    crosstalk: PASS, shift fast
    crosstalk: PASS, capture slow
    crosstalk: PASS, capture fast

The bound was seen failing on release 2.0's routed database before its repair rounds, with
three of the fix's nets as the changed list (func setup -0.3283 ns, shift hold -1.3507 ns at
the slow corner). ``eco/coupling.py`` stops on a SPEF without coupling capacitors and on a
changed net that is not in the SPEF.

Failed or unchecked
-------------------

Nothing failed. The bound does not form a path whose data net slows while its clock net speeds
up, it does not judge glitches on quiet nets, and its extraction is the repair rounds' and not
sign-off's, although the unscaled slack agrees with sign-off's to the picosecond. Run 20 did
not run ``make fix-crosstalk`` as a step of ``make signoff``, since the step came after
3c0fd6f; it ran the committed target by hand on the run's database. The kit's extra DRC rules
and capture-mode current stay unchecked, as for run 19.