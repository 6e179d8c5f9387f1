# Noatak-ACL

Noatak-ACL is the ingress ACL classifier of one 800 Gb/s pipeline of a 12.8 Tb/s
switch. It takes one lookup per cycle at 1.05 GHz, a 16-bit tag and a 144-bit key
(IPv4 5-tuple, ingress port, VLAN, DSCP, TCP flags), and returns the best matching
rule's ID and a hit flag 12 cycles later. Eight hardened partitions (`acl_part`)
each search one rule subset through a two-level trie and five parallel verify
lanes, and the top (`acl_top`) fans the key out, merges the eight candidates by
priority, loads the tables through a register port on its own clock, and carries
the parser's 640-bit header bus across the block in two register stages. The
target is ASAP7 at a long-life grade: SS (0.63 V, 100 C) with 5% OCV and a 7%
ageing derate on every cell delay.

![Routed top](runs/images/acl_top_routed.png)

The routed top of run top-eco-17 (the flow's own picture): eight partition
copies in two rows of four, the centre channel between the rows, the port
strips along the edges, and the top's M7 to M9 grid over all. Each partition
holds seven SRAM macros in one row along its outer edge, with its pins facing
the channel.

## Status

The figures below come from the partition part-route-14 (built at commit
ea634f1 with `make part-gds`) and the top top-eco-17, which is top-route-14
(`make top-gds TOP_NUM_CORES=12` at commit 49bad46) with the top's two-round
ECO stage of commit 14d82a4 applied to its routed database
(`make top-gds TOP_NUM_CORES=12`), and from the sign-off runs and own checks
that read them with the pending rows of this commit (runs/tenth-pass.rst,
runs/eleventh-pass.rst, runs/twelfth-pass.rst). The records and documents
that describe them are in the commit that carries this README. Commit
f56b04e changed only a comment in an input of the top's global route; the
build folder's stamps of that stage and the detailed route were carried over
that change by hand, so top-eco-17 was not laid out again. A build from
empty folders lays the top out anew, and since the top's global route does
not repeat exactly at a fixed thread count (runs/twelfth-pass.rst), it gives
another layout, whose figures were not read.

Each level passes the sign-off command, but the design is not signed off:
the flat timing and clock-routing checks fail (signoff/pending), and
top-eco-17 did not come from one `make signoff` run from a clean checkout.

The partition's run gives `SIGNOFF PASS acl_part: 29 passed` (setup
+55.9 ps, hold +3.6 ps, no router violation, IR drop 0.343%, 53.04 mW at the
workload).

The top's run gives `SIGNOFF PASS acl_top: 29 passed` (setup +28.8 ps at
SS, hold +1.2 ps at FF, no pin over the slew limit, IR drop 1.48% VSS and
1.46% VDD, 452.6 mW at the workload). The key bus into column 3, the top's
longest one-cycle hop, is buffered by plan and keeps +102.3 ps (review row
DR-22). The top's ECO stage runs two rounds on the routed database: the
first splits the key-bus segments whose own wire breaks the slew limit and
repairs hold at FF; the second applies a plan read at SS from the first
round's result (repeaters in the channels for far loads over 95 ps,
stronger drivers for the rest) and repairs hold again
(runs/twelfth-pass.rst). The flow's full ECO repair, which did not route
clean in the strips, last ran at commit e3f51c7 (top-eco-14); its script,
flow/common/eco.tcl, still serves the partition.

Every miss of the own checks stands in signoff/pending. Figures that time SRAM paths rest on
the SRAMs' typical-only views (with the 10% derate), and the top's rest on
the partition's views as well, so all timing, power and IR figures are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.000 (`FIGURE lookups_per_cycle`) | bench, `+test=workload` |
| Latency | fixed, at most 17 cycles | 12 in every run, spread 0 | bench, all runs |
| Partition setup, SS | met with the grade's derates | +55.9 ps (sign-off, both modes) | part-route-14 |
| Partition hold, FF and SS | met | +3.6 ps | part-route-14 |
| Partition DRC / LVS | clean | router 0; KLayout deck (on the 45 of 224 windows that sign-off draws) and LVS pass | part-route-14 |
| Partition slew, clock slew | 100 ps / 60 ps | pass / pass | part-route-14 |
| Partition IR drop | 0.5% share of 2% | 0.343% VSS, 0.332% VDD | part-route-14 |
| Partition power | | 53.04 mW at the workload | part-route-14 |
| Top setup / hold, SS and FF | met | +28.8 ps at SS / +1.2 ps at FF at sign-off; flat: +25.0 ps at SS / -8.8 ps at FF (208 input endpoints) | top-eco-17 with part-route-14 |
| Top power | | 452.6 mW at the workload, TT | top-eco-17 |
| Top DRC / LVS | clean | router 0; KLayout deck (258 rules, on the windows that sign-off draws) and LVS pass | top-eco-17 |
| Top IR drop | 1.5% share of 2% | 1.46% VDD, 1.48% VSS | top-eco-17 |
| Top max transition | 100 ps | pass at every corner, 95.0 ps worst at SS | top-eco-17 |
| Top clock transition | 60 ps | pass, 30.2 ps worst at TT | top-eco-17 |
| Port skew, top | sign-off's bar (47.6 ps) | 28.1 ps at SS, pass | top-eco-17 |
| Partitions against the top's registers | level | 5.1 ps before to 7.0 ps after at SS, 1.7 to 21.9 ps before at FF (flat timing) | top-eco-17 with part-route-14 |
| Clock trunks on their layers | M5-M6 / M6-M7 | 91 wires (150.0 um) and 65 vias off in the partition; 107 wires (143.8 um) and 63 vias off at the top | part-route-14, top-eco-17 |
| Scan | chains of at most 400 flops | 88 chains; shift simulation passes | part-route-14, top-eco-17 |
| Four-state start | no control output unknown after reset | pass | RTL of 14d82a4 (unchanged since ea634f1) |
| Partition utilization | 52% | 54.4% after routing | part-route-14 |
| Top SLVT share | at most 32% | 12.1% (partition 14.0%) | top-eco-17, part-route-14 |
| Top outline | about 2:1, channels at most 12 um | 645.41 x 305.64 um, channels 11.66 to 11.88 um | goals of the locked limits |
| Mutants | all killed | partition pass; top and control 100% | part-route-14, top-eco-17 sign-off runs |
| Coverage, top | | lines and branches 100% | top-eco-17 sign-off run |

The partition holds fewer cells than the plan's 21,500. Its size parameter
`LANES` was set to 5, the legal value nearest that count (runs/part-lanes-trial.rst),
which gives 10,240 rules in 56 SRAM macros.

## RTL freeze

The RTL is frozen from this landing on, with the outline that 52% utilization
gave the partition: a partition of 155.52 x 135.00 um with a core of
153.79 x 132.84 um (20,430 um2), 52.6% utilized after placement and 54.4% after
routing, and a top outline of 645.41 x 305.64 um (2.11 to 1), with channels of
11.66 to 11.88 um. These are held from now on. A later RTL change needs a reason
from a report, a review or a failing test, and names it in its commit and in runs/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/cases/ | testbench, Python reference model, generated table scripts with their generator |
| constraints/ | SDC by level and mode, the grade fragment |
| flow/ | ORFS configuration and Tcl hooks by level, floorplan generators |
| scripts/ | the grade derivation, the floorplan and scan check, CI |
| signoff/, designs/ | sign-off configurations and design descriptions |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The flow needs the tools installed on the build machine: OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, Python 3, ImageMagick (`convert`, for the pictures) and
the machine's `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Building and testing

    make part-gds          # partition to GDS (build/acl_part)
    make top-gds           # top to GDS on the partition's final views, merged with its GDS
    make -k signoff        # both levels to GDS, both sign-off runs and the own checks
    make handoff           # views for integration into build/handoff/, with a checked manifest
    make ci                # the test command: what CI runs on every landing

Stages are also reachable one by one (`part-cts`, `part-grt`, `part-route`,
`part-eco`, `part-final` and the same for `top-`). `make -k signoff` runs `signoff run` at both
levels (the partition first, since the top's check of levels reads its report),
and the project's own checks, which `signoff` does not make:

| Target | Script | Checks |
|---|---|---|
| `scan-shift` | scripts/scan_shift.py | shifts a pattern through every chain of both levels; fails on a broken chain, one over 400 flops, one that mixes clocks or ends on a synchronizer |
| `fourstate` | scripts/fourstate.py | Icarus run from power-up with unknown SRAM contents; fails on any unknown control output or control register from the edge at which its reset acts (the command crossing's acknowledge and taken from the edge at which the request that the config reset clears reaches them) |
| `check-final` | scripts/check_floorplan.py | utilization, keep-outs, pin sides, macro orientation, the M6 band, SLVT share, chains and routing layers |
| `flat-timing` | scripts/flat_timing.py | both netlists linked flat, each copy's parasitics, every mode at SS and FF; clock skew and insertion delay across the levels |
| `clock-routes` | scripts/clock_routes.py | every trunk segment of both levels with its layer; fails on one off M5-M6 (partition) or M6-M7 (top) |

Each of these is seen to fail on a bad input from tests/cases/ (`scan_break.py`,
`fourstate_no_reset.py`, `floorplan_fault.py`, `flat_slow_net.py`,
`clock_routes_moved_trunk.py`).

`make ci` runs, side by side: `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the partition flow through placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies),
`scripts/check_floorplan.py` on the placed partition and on a bad input that it
must reject, `signoff run --early` on the placed partition and on the top's
synthesized netlist, the four-state run and its bad input, and the grade
derivation against the committed fragment, three Liberty files whose tighter
limits it must keep and three it must reject. Logs go to build/ci/.

`make handoff` writes GDS, LEF, Liberty and SPEF at SS, TT and FF of both
levels, the netlists, the SDC by mode, the clock-routing and grade reports and a
manifest that lists each file with its corner and source database, and fails on
a missing or empty view (doc/integration.rst).

`build/` may be a link to a cache folder; everything in it is rebuilt by `make`.

## Open

Every open item of the own checks stands in signoff/pending with its figure; sign-off has none. In short:

- Flat timing: hold -8.8 ps at FF on 208 endpoints, the pass-through and
  request inputs into their first registers, whose port budget in the flat
  session counts from the mean of both levels' registers (2 to 22 ps
  earlier at FF than the top's own), and 2 unconstrained endpoints in shift
  mode. Setup and SS hold pass.
- The clock-routing report fails at both levels (short escapes near pins and
  in the small gated trees); the segments were not read one by one.
- Thin margins at the top: hold at FF passes by 1.2 ps, the VSS drop by
  0.02% of the supply at the east end of the south strip, and the register
  trunk's centre net reads 95.0 ps of slew at SS (runs/twelfth-pass.rst).
- The key bus's held segments partly run on M2 to M4, so the ECO splits 215
  of them over its two rounds. A layer rule for them, or shorter segments,
  is not built yet.
- A build from empty folders gives another top layout than top-eco-17 (the
  global route does not repeat exactly), and it was not run to read its
  figures.
- The pass-through inputs' port buffers stand in the stage-1 regions, so each
  pin drives 107 to 242 um of wire alone (review row DR-18).
