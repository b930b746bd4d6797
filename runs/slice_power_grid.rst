Slice power grid and electrical repair
======================================

1. Sign-off run on the routed slice
-----------------------------------

The whole sign-off run on the routed slice of the route repair stage (setup
+15.2 ps, hold +0.5 ps) read a static drop over three times the slice's
share of 0.5%, and two electrical misses:

::

   fail drop/VDD: 1.1641 % (at most 0.5), 8.15 mV at u_store.u_bank0_mem3.u_macro (30.316, 33.36)
   fail drop/VSS: 1.6781 % (at most 0.5), 11.7 mV at u_store.u_bank1_mem2.u_macro (42.682, 61.44)
   fail slew/func/SS: 10 pins over; worst u_reset_sync.u_stage2/RESETN 6.951 ns (at most 0.32)
   fail slew/func/TT: 62.367 ps (at most 60), u_rewriter.out_header[187]$_SDFF_PN0_/CLK; 6 of 4512 pins over

The sign-off power of each register file is its Liberty power, about 5.8 mW
from its two clock pins at 1.06 GHz, plus the 1.5 mW of the specification,
so 7.3 mW a macro and 58.6 of the slice's 63 mW.

2. Diagnosis
------------

An own static analysis (OpenROAD's analyze_power_grid with the sign-off
run's instance powers and the M6 supply pins as sources) gave the same two
figures on the same database, 1.16% and 1.68%. Its voltage map showed two
causes.

* The macros: each register file has its supply rails on M4 across its
  width, and the core's M5 straps at 5.4 um crossed a macro only once or
  twice for each net.
* The channels: with the macros at 1.5 mW the drop was still 0.55% and
  0.63%, at clock buffers in the 4 um channels west of the macros (the SRAM
  clock buffers and a branch buffer). The nearest M5 strap stood 2 um away,
  and the M1 and M2 rails (0.018 um wide) give about 28 ohm/um together, so
  48 uA of buffer current dropped 3.9 to 4.4 mV on the rails alone.

A tighter M5 pitch (2.7 um) alone moved neither channel figure, because the
extra straps fell inside the macro halos.

3. Fix
------

* Each macro gets M5 straps of its own at 1.08 um, clear of its pin edge,
  which drop onto its M4 rails and rise to the M6 straps.
* The core's M5 straps follow the macro columns: a pair at the west side of
  every channel, repeated at half the column pitch, and a second pair at
  the east side of every channel beside the macro pins.
* The tie cell that drove 513 loads is split into cells of at most 16
  loads, each placed among its loads (32 cells added).
* Clock leaves are built with at most 24 registers within 28 um.

4. Result
---------

The own analysis on the old database with the new grid, and then the whole
sign-off run on the slice rebuilt with it, are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid, own analysis
     - Rebuilt slice, sign-off
   * - Drop VDD
     - 1.16%
     - 0.41%
     - 0.41% at most over both rails
   * - Drop VSS
     - 1.68%
     - 0.40%
     - (2.85 mV)
   * - Worst macro drop
     - 11.7 mV
     - 2.85 mV
     - 2.85 mV
   * - Slew at the reset synchronizer
     - 6.95 ns
     - not analysed
     - within the limit
   * - Routed setup at SS / hold at FF
     - +15.2 / +0.5 ps
     - not analysed
     - +7.0 / +12.7 ps

The rebuilt slice still misses two electrical items in sign-off. Nineteen
pins exceed the 320 ps slew limit at SS by up to 41 ps, most of them
outputs of scan flops (SDFHx1) that drive their data loads and the next
scan input, which repair at global route had left within the limit on its
estimate. And three clock pins read 79 ps of
slew at TT against 60 ps, on a branch of 13 ungated registers that the
tree builder spread over 62 um without sink clusters. The next build
repairs slew and capacitance 20% inside the limits and buffers clock wires
longer than 30 um.
