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

The routed top of run top-eco-19 (the flow's own picture): eight partition
copies in two rows of four, the centre channel between the rows, the port
strips along the edges, and the top's M7 to M9 grid over all. Each partition
holds seven SRAM macros in one row along its outer edge, with its pins facing
the channel.

## Status

The figures below come from the partition part-route-15 and the top
top-eco-19, both laid out from empty build folders with the flow of commit
4d4d4e4 (`make part-gds`, then `make top-gds TOP_NUM_CORES=12`; the top's
last ECO round ran a second time after its planner changed), and from
the sign-off runs and own checks that read them with the pending rows of
commit 582b047 (runs/thirteenth-pass.rst). The partition's sign-off was run
again with this pass's flow, whose partition part and sign-off configuration
are those of 582b047, with the same result (runs/fourteenth-pass.rst). The
top's global route does not repeat exactly at a fixed thread count
(runs/twelfth-pass.rst), so another build from empty folders gives another
top layout, whose figures were not read.

The flow of this commit does not rebuild top-eco-19. It stands the clock
trunks' buffers clear of the channel's M6 power pair, routes the trunk
nets before the rest and holds them through the rest of the route and
through each ECO round, and checks each ECO round's trunk wiring against
its input. Its top route (top-route-19) has 95 trunk wires (141.2 um) and
35 vias off M6-M7, and its first ECO round leaves that unchanged, but its
second round adds 25 wires (41.9 um) and 27 vias on the two `cfg_clk` tree
nets that it routes again after resizing their buffer, so the check stops
`make top-gds` there (runs/fourteenth-pass.rst). The layout handed off is
therefore still top-eco-19, which the flow of commit 4d4d4e4 builds.

Each level passes the sign-off command, but the design is not signed off:
the flat timing and clock-routing checks fail (signoff/pending), the
layouts did not come from one `make signoff` run, and this commit's flow
stops in the top's ECO stage.

The partition's run gives `SIGNOFF PASS acl_part: 28 passed` (setup
+41.6 ps, hold +4.5 ps, no router violation, IR drop 0.456%, 53.15 mW at the
workload).

The top's run gives `SIGNOFF PASS acl_top: 29 passed` (setup +20.9 ps at
SS, hold +3.7 ps at FF, no pin over the slew limit, IR drop 1.43% VDD and
1.36% VSS, 454.6 mW at the workload). The mean clock arrival at the port
registers is 618.6 ps at SS, and a port budget counts from that mean with
the grade's late and early derates on the two clock paths, so the
pass-through inputs are the top's tightest paths at both corners. The
top's ECO stage runs two rounds on the routed database (key-bus segments
and hold at FF, then a slew plan read at SS), and a last round
(top-eco-clock) gives the receivers of the clock nets that cross a
partition row a BUFx4, a clock net with a pin over 55 ps at SS a BUFx16f
driver, and each hold buffer on an input path that misses setup at SS a
BUFx4f, and repairs hold again.

Every miss of the own checks stands in signoff/pending. Figures that time
SRAM paths rest on the SRAMs' typical-only views (with the 10% derate),
and the top's rest on the partition's views as well, so all timing, power
and IR figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.000 (`FIGURE lookups_per_cycle`) | bench, `+test=workload` |
| Latency | fixed, at most 17 cycles | 12 in every run, spread 0 | bench, all runs |
| Partition setup, SS | met with the grade's derates | +41.6 ps (sign-off, both modes) | part-route-15 |
| Partition hold, FF and SS | met | +4.5 ps | part-route-15 |
| Partition DRC / LVS | clean | router 0; KLayout deck (on the windows that sign-off draws) and LVS pass | part-route-15 |
| Partition slew | 100 ps | pass, 88.9 ps worst at SS | part-route-15 |
| Partition clock-network slew | 60 ps | pass, 55.1 ps worst at SS (flat timing, partition alone) | part-route-15 |
| Partition IR drop | 0.5% share of 2% | 0.456% VDD, 0.448% VSS | part-route-15 |
| Partition power | | 53.15 mW at the workload | part-route-15 |
| Top setup / hold, SS and FF | met | +20.9 ps at SS / +3.7 ps at FF at sign-off; flat: +14.8 ps at SS / -5.1 ps at FF (292 input endpoints) | top-eco-19 with part-route-15 |
| Top power | | 454.6 mW at the workload, TT | top-eco-19 |
| Top DRC / LVS | clean | router 0; KLayout deck (258 rules, on the windows that sign-off draws) and LVS pass | top-eco-19 |
| Top IR drop | 1.5% share of 2% | 1.43% VDD, 1.36% VSS | top-eco-19 |
| Top max transition | 100 ps | pass at every corner, 95.1 ps worst at SS | top-eco-19 |
| Top clock-network slew | 60 ps | pass, 55.7 ps worst at SS, 52.1 at TT, 50.4 at FF (flat timing, every mode) | top-eco-19 with part-route-15 |
| Port skew, top | sign-off's bar (47.6 ps) | 24.1 ps at SS, pass | top-eco-19 |
| Partitions against the top's registers | level | 12.8 ps before to 13.8 ps after at SS, 21.5 ps before to 1.0 ps after at FF (flat timing) | top-eco-19 with part-route-15 |
| Clock trunks on their layers | M5-M6 / M6-M7 | 91 wires (150.9 um) and 64 vias off in the partition; 176 wires (229.9 um) and 118 vias off at the top | part-route-15, top-eco-19 |
| Scan | chains of at most 400 flops | 88 chains; shift simulation passes | part-route-15, top-eco-19 |
| Four-state start | no control output unknown after reset | pass | RTL of 14d82a4 (unchanged since ea634f1) |
| Partition utilization | 52% | 54.4% after routing | part-route-15 |
| Top SLVT share | at most 32% | 11.5% (partition 14.0%) | top-eco-19, part-route-15 |
| Top outline | about 2:1, channels at most 12 um | 645.41 x 305.64 um, channels 11.66 to 11.88 um | goals of the locked limits |
| Mutants | all killed | partition pass; top and control 100% | part-route-15, top-eco-19 sign-off runs |
| Coverage, top | | lines and branches 100% | top-eco-19 sign-off run |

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
| `flat-timing` | scripts/flat_timing.py | the partition alone, then both netlists linked flat with each copy's parasitics, every mode at SS, FF and TT; clock skew and insertion delay across the levels; every pin of the clock network against the grade's 60 ps clock limit, which sign-off's slew item does not apply (the timer holds a propagated clock pin to the data limit) |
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

## Known issues

Every open item stands in signoff/pending with its figure. In short:

- Flat timing: hold -5.1 ps at FF on 292 endpoints, the pass-through inputs
  into their stage-1 registers, whose port budget in the flat session counts
  from the mean of both levels' registers (up to 21.5 ps earlier at FF than
  the top's own), and 2 unconstrained endpoints in shift mode. Setup (+14.8
  ps) and SS hold pass.
- The clock-routing report fails at both levels: 91 wires and 64 vias off
  M5-M6 in the partition, 176 wires and 118 vias off M6-M7 at the top
  (top-eco-19). In that build the detailed route left 174 of them, mostly
  where the trunk buffers stood under the channel's M6 power pair.
- The flow of this commit stops at the check of the top ECO's second round:
  the router puts the two `cfg_clk` tree nets that the round routes again
  (after resizing `clkbuf_2_0__f_cfg_clk_regs` for a pin at 60.5 ps) partly
  off M6-M7. A trunk net that a round routes again is not held, so nothing
  keeps it on the trunk layers; in a trial, guides from its old wire cut
  the added length to 14.3 um but not the count of pieces.
- The kit's extraction rules hold one M7 width, so the 0.16 um M7 of the
  clock nets that cross a partition row reads at the thin wire's
  resistance; the width's gain is in no figure here.
- Thin margins: hold at FF passes by 3.7 ps at the top, setup at SS by 20.9
  ps on the pass-through inputs, the slowest clock-network pin (55.7 ps at
  SS) by 4.3 ps, and the partition's VDD drop by 0.044% of the supply, at
  its new BUFx16f beside an SRAM clock pin.
- The pass-through inputs pay the grade's derates on the whole of the
  top's clock arrival (618.6 ps at SS). Fewer trunk buffers, where the slew
  allows, were not tried.
- The key bus's held segments partly run on M2 to M4, so the ECO splits 191
  of them in its first round. A layer rule for them, or shorter segments,
  is not built yet.
- A build from empty folders gives another top layout than top-eco-19 (the
  global route does not repeat exactly), and it was not run to read its
  figures.
- The pass-through inputs' port buffers stand in the stage-1 regions, so each
  pin drives 107 to 242 um of wire alone (review row DR-18).
