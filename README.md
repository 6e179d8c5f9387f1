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

![Routed partition](runs/images/acl_part_routed.png)

The routed partition (run part-route-5, the flow's own picture): seven SRAM macros
in one row along the north edge with the M6 band over their top 20 um, the
logic band and the pins along the south edge, and M5/M6 straps over all.

![Routed top](runs/images/acl_top_routed.png)

The routed top (run top-route-2): eight partition copies in two rows of four,
the centre channel between the rows, the port strips along the edges, and the
top's M7 to M9 grid over all.

## Status

Both levels have been taken to GDS a second time and judged by whole sign-off
runs. Nothing is signed off. Both builds use the flow files of commit edfbf6b:
the partition (part-route-5) was built in a second checkout, and the top
(top-route-2) from views of that partition. The partition's run is open on two electrical
items and the top's on timing, slew, clock skew and IR drop, each listed in
signoff/pending (runs/second-pass.rst). The bench, mutant and coverage figures
are those of the sign-off runs. Figures that time SRAM paths rest on the SRAMs'
typical-only views (with the 10% derate), and the top's rest on the partition's
views as well, so all timing figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.000 (`FIGURE lookups_per_cycle`) | bench, `+test=workload` |
| Latency | fixed, at most 17 cycles | 12 in every run, spread 0 | bench, all runs |
| Partition setup, SS | met with the grade's derates | +20.5 ps (sign-off, all modes) | part-route-5 |
| Partition hold, FF and SS | met | +3.4 ps (sign-off, all modes) | part-route-5 |
| Top setup / hold, SS and FF | met | -34.9 ps (41 endpoints) / -9.5 ps (9) at sign-off, partitions by their views; flat: -114.1 ps / -10.0 ps | top-route-2 |
| Top IR drop | 1.5% share of 2% | 2.48% VDD, 2.82% VSS | top-route-2 |
| Max transition, data / clock | 100 ps / 60 ps | partition: 101.4 ps on 2 pins / 51.7 ps; top: 1,746 pins over (486 ps worst) / 66.1 ps at TT on 4 pins | part-route-5, top-route-2 |
| Port skew, top | sign-off's bar, 47.6 ps | 59.7 ps at SS (96 of 1,487 port registers) | top-route-2 |
| Partition IR drop | 0.5% share of 2% | 0.33% VDD, 0.35% VSS at 53.2 mW | part-route-5 |
| Partition DRC / LVS | clean | router and KLayout deck clean, LVS pass | part-route-5 |
| Partition utilization | 52% | 52.6% placed, 54.6% routed | part-route-5 |
| Partition cells | about 21,500 planned | 17,956 routed (12,123 at synthesis) | part-route-5 |
| Top cells | about 9,500 planned | 6,532 at synthesis, 25,778 routed (taps aside) | top-route-2 |
| SLVT share | at most 32% of cells | 14.2% (partition), 7.6% (top, taps aside) | check_floorplan.py on part-route-5 and top-route-2 |
| Scan chains | at most 400 flops | 10 of 296 to 297 per partition, 8 at the top of 277 to 313 | scan_shift.py on part-route-5 and top-route-2 |
| Top outline | about 2:1, channels at most 12 um | 645.41 x 305.64 um, channels 11.66 to 11.88 um | top-route-2 |
| Top global route | no overflow | 0 | top-route-2 |
| Top detailed route | clean | 0 violations (75 min) | top-route-2 |
| Top DRC / LVS | clean | KLayout deck clean in 403 of 2,015 windows; LVS pass | top-route-2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | part-route-5, top-route-2 |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | part-route-5, top-route-2 |

The partition holds fewer cells than the plan's 21,500. Its size parameter
`LANES` was set to 5, the legal value nearest that count (runs/part-lanes-trial.rst),
which gives 10,240 rules in 56 SRAM macros. The block is about 14,000 placed cells
per partition before the clock tree and repair (18,000 routed) and about 25,800
routed at the top (taps aside), about 169,000 in all against the plan's
182,000.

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
| doc/ | specification, interface, design review |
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
    make ci                # the test command: what CI runs on every landing

Stages are also reachable one by one (`part-cts`, `part-grt`, `part-route`,
`part-final` and the same for `top-`). `make -k signoff` runs `signoff run` at both
levels (the partition first, since the top's check of levels reads its report),
and the project's own checks, which `signoff` does not make:

| Target | Script | Checks |
|---|---|---|
| `scan-shift` | scripts/scan_shift.py | shifts a pattern through every chain of both levels; fails on a broken chain, one over 400 flops, one that mixes clocks or ends on a synchronizer |
| `fourstate` | scripts/fourstate.py | Icarus run from power-up with unknown SRAM contents; fails on any unknown control output or control register |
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
derivation against the committed fragment and against a Liberty in the wrong
units. Logs go to build/ci/.

`build/` may be a link to a cache folder; everything in it is rebuilt by `make`.

## Open

Every open sign-off item stands in signoff/pending with its figure. In short:

- The top misses setup by 34.9 ps and hold by 9.5 ps at sign-off. The setup
  misses are pass-through inputs, each still carrying five hold buffers from
  the repair after global route. Flat timing (scripts/flat_timing.py on the
  sign-off netlists and parasitics) misses setup by 114.1 ps on the same
  inputs, since the partitions' registers are clocked 71 to 106 ps after the
  top's at SS and move the mean arrival that the input budgets follow.
- 1,746 pins at the top are over the slew limit at SS. The scan_en tree's leaf
  buffers whose group centre fell inside a partition were legalized up to
  70 um away after repair_design had run, and nets changed after global route
  get no design repair. A trial with repair_design in the repair after global
  route and each tree buffer at its nearest member still left 1,013 pins over
  at global route, 220 of them scan-enable pins.
- The top's port skew is 59.7 ps at SS against 47.6, the east pass-through
  registers clocked late, and 4 cfg_clk pins reach 66.1 ps at TT.
- The top drops 2.48% (VDD) and 2.82% (VSS) against its 1.5% share, worst in
  the south strip and at one partition. Bumps on a 30 um grid read 2.66% on
  VSS in an IR-only run, so the bump pitch is not the main cause.
- The partition has two electrical misses: two verify-lane pins 1.4 ps over the
  slew limit and scan_out[0] without a port buffer.
- The clock-routing report finds 53 partition and 207 top trunk wires off their
  layers. In the partition most lie under the M6 band, where M6 is kept free.
- On the first pass the gate-level run of the synthesized netlist from all-ones
  flip-flops could not settle one table write in the config-reset run; the later
  builds passed it, and the cause is not understood.
- The floorplan changes of the first pass (both pass-through stages a sixth of
  the die in from their edges, the pair merges of columns 0 and 1 half-way along
  the channel, the partitions' M5 and M6 obstructions as routing blockages of
  the top), the pass-through input buffers in the stage-1 region and the
  partition's M5 strap offset are recorded in the specification and runs/, but
  have not had the independent review that the plan had.
