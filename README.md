# Ciampino-IPF

Ciampino-IPF is the tunnel IP fragmentation engine of a 4x200G DPU egress
path. Four slices, one per 200G port, take inner frames from the egress packet
buffer on 256-bit AXI4-Stream, prepend each tunnel's outer IPv4 or IPv6 header
and cut the result into fragments that fit the tunnel's outer MTU. The top
holds the 256-tunnel template table, the identification counters, the
arbiter that serves the slices over a 547-wire return bus, the statistics and
the APB4 registers. It is implemented on ASAP7 at 1.06 GHz (943 ps) in two
levels: `ipf_slice`, hardened once and placed four times, and `ipf_top`.

The payload store of each slice is built from eight `fakeregfile_64x64`
macros in two banks, because the platform release used here withdraws the
128x64 two-port macro. The build makes a run-time copy of the ASAP7 platform
without it.

![The top level after placement: four slices along the south edge, the template SRAMs in the north band](runs/ipf_top_placed.png)

## Status

The design is not signed off. What is closed and what is open is listed
below; the figures come from the commits of this README's history named in
each source.

Closed:
- The specification, the interface and the review table, with the four cases
  of the second review settled (DR-18 to DR-21).
- RTL of both levels and a self-checking bench of nine runs that passes at
  both levels, with mutants (top 28 of 30 and 20 of 20, slice 28 of 30 and
  18 of 20) and coverage (100% of lines, over 99% of branches) in CI.
- Both levels placed at SS with positive setup slack; the slice through
  clock tree, global and detailed routing with no router violation.
- Logic sign-off checks on the placed levels: size, equiv, rtl, gatesim,
  crossings and structure pass at both levels.

Open:
- The whole `signoff` run on the routed slice and its GDS passes DRC, LVS,
  routing, placement, grid, macros, timing constraints, bench, coverage and
  mutants, and fails on setup (-12.2 ps, 2 endpoints), clock-pin slew
  (63 ps on 6 pins), an overloaded tie cell and clashing names of the clock
  delay cells, which stop the netlist-based checks, power and IR. Each
  stands in signoff/pending (runs/slice_signoff_trial.rst).
- The top is through its clock tree and global route, where it misses setup
  by 127 ps at SS (TNS -863 ps) with 170 ps of skew among its own
  registers, against +11 ps after the tree with placement parasitics
  (build reports of the top's clock and global-route stages, not yet
  recorded in runs/). Its detailed route, GDS and whole `signoff` run, and
  flat timing on routed netlists, remain.
- An APB access four `apb_clk` edges after a core reset ends gets PSLVERR at
  about a third of the clock phases, where the interface specification
  (section 3.4) says it is served; the bench's fixed seed does not show it.
- The slice clock tree reads 225 ps mean insertion at SS, within the 250 ps
  budget of the specification (section 7).

The targets are listed below with their measured values.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice -12.4 ps routed (21 endpoints); top +25.2 ps placed | runs/slice_signoff_trial.rst, runs/placed_levels.rst |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | bench, workload run |
| First input beat to first output beat | at most 10 cycles | 8 | bench, latency run |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | bench, jumbo run |
| Slice cells | about 22,000 | 19,828 synthesized, 23,268 after routing | runs/placed_levels.rst, runs/slice_clock_tree.rst |
| Top cells of its own | about 12,000 | 7,374 synthesized, 10,424 placed | runs/placed_levels.rst |
| Slice utilization | 52% on the routed slice | 51.3% routed, taps not counted (3,466.8 um2 over 8,626.7 um2 of core less 1,872.6 um2 of macros) | runs/slice_signoff_trial.rst |
| SLVT share of cells | at most 32% | 9.8% slice, 7.5% top, 9.5% in all (placed) | scripts/check_slvt |
| Static IR drop | 0.5% slice, 1.5% top | open | |
| Top channels | at most 10 um | 9.07 um between slices, 8.64 um to the north band | scripts/check_channels |

Both levels are below their planned cell counts with the sizing parameter at
its planned value (two header contexts); nothing was added to reach them.

## Documents

- `doc/specification.rst`: function, pipeline, latency, clocks and resets,
  floorplan, power and memories
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Test command

    make test

runs the reference model's tests, the testbench through `signoff run --only
lock,design,bench` at both levels, and the flow checks that CI runs.
