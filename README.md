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

The design is not signed off. Both levels are placed; clock tree, routing,
GDS and the whole `signoff` run are open. The figures below come from commit
c06bf58 and its successors up to this README's commit: the bench figures from
`signoff run --only design,bench` on the RTL, the placed figures from the
flow's detailed placement (runs/placed_levels.rst). Placed timing uses
placement parasitics and the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | +18.7 ps slice, +25.2 ps top (placed) | runs/placed_levels.rst |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | bench, workload run |
| First input beat to first output beat | at most 10 cycles | 8 | bench, latency run |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | bench, jumbo run |
| Slice cells | about 22,000 | 19,828 synthesized, 20,613 placed | runs/placed_levels.rst |
| Top cells of its own | about 12,000 | 7,374 synthesized, 10,424 placed | runs/placed_levels.rst |
| Slice utilization | 52% on the routed slice | 47.8% placed | runs/placed_levels.rst |
| SLVT share of cells | at most 32% | 13.0% slice, 15.7% top | runs/placed_levels.rst |
| Static IR drop | 0.5% slice, 1.5% top | open | |
| Top channels | at most 10 um | 9.07 um between slices | runs/placed_levels.rst |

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
