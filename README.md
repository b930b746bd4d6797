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

## Status

The design is not signed off. The table below is filled from the runs named
beside each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 943 ps at SS | open | |
| Egress beats per 1,000 cycles | at least 995 | open | |
| First input beat to first output beat | at most 10 cycles | open | |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | open | |
| Slice cells | about 22,000 | open | |
| Top cells of its own | about 12,000 | open | |
| Slice utilization | 52% | open | |
| SLVT share of cells | at most 32% | open | |
| Static IR drop | 0.5% slice, 1.5% top | open | |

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
