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

The routed top of release 1.0 (run top-route-7, the flow's own picture): eight
partition copies in two rows of four, the centre channel between the rows, the
port strips along the edges, and the top's M7 to M9 grid over all. Each
partition holds seven SRAM macros in one row along its outer edge, with its
pins facing the channel.

## Status

This is release 1.0, built from commit 77abd09 in a fresh clone with empty
build folders (`make -j3 -k signoff handoff`, runs/release-1.0.rst). The figures
below come from that run: the partition part-route-7 and the top top-route-7.
The records and documents that describe it are in the commit that carries this
README.

Since the release, the partition has a minimum input delay of 50 ps on `lk_*`
in both modes, and the top a rule for the nets over a partition, moves for
clock sinks far from their driver (runs/fifth-pass.rst), partition views whose
setup and hold checks carry the grade's derates, and a new power grid
(runs/sixth-pass.rst). The partition's ECO stage repairs hold on the routed
database (runs/seventh-pass.rst), and M5 is blocked over the SRAMs so that
their pins are reached on M4 (runs/eighth-pass.rst).

The partition is signed off. Its build part-route-13, from commit faa9fba's
flow files (everything from the floorplan on built again, on the synthesis of
the same RTL and settings kept from the build before), gives `SIGNOFF PASS acl_part: 28 passed`
(setup +55.9 ps, hold +3.6 ps, no router violation, IR drop 0.343%,
53.04 mW at the workload). The top is not signed off. Its best routed
database is top-route-12 (top flow files of commit 268fba8, with the M7
keep-outs along the strip edges), read by a whole sign-off run on part-route-13's views and
GDS (runs/ninth-pass.rst). Its router ends with no violation and sign-off's
routing, IR drop, clock slew and port skew checks pass, and it misses setup
by 28.0 ps on the key bus into column 3, hold by 7.7 ps at FF on 4
pass-through inputs, and slew on 62 pins. The top's ECO stage, which repairs
these on the routed database, now routes its changes without the router's
connectivity error of the eighth pass, but on top-route-12 its route stayed at
191 violations in the strips where its new buffers went, so no ECO result is
signed off. The table below is still the release's, with part-route-13's
figures added to the partition's rows, and the top's rows, where they name top-route-12, come from its sign-off run on part-route-13 (commit 03e65eb's flow files for the top's final and GDS steps, 268fba8's for its route).

Release 1.0 is not signed off. Both sign-off runs are open:

- The partition (part-route-7, the same as part-route-6 figure for figure) ends
  `SIGNOFF OPEN` on four router violations at SRAM pins and a 2.8 ps hold miss
  on a scan input.
- The top (top-route-7) meets setup and hold at sign-off for the first time.
  Its run printed `SIGNOFF FAIL: 24 passed; failed: routing, slack; open:
  ir, clocks, electrical, levels`. Slack failed only because the pending row
  for setup had nothing left under it, and routing because the router's one
  new violation had no row yet; both rows are corrected, and a rerun of those
  two groups reads slack PASS and routing OPEN. It stays open on
  slew, clock slew, IR drop, that router violation and the partition's run.

Flat timing of the whole hierarchy still misses setup by 33.1 ps on the key
bus into column 3 and hold by 8.8 ps on pass-through inputs. Flat timing also
showed why the key bus misses: inside the partition every `lk_data` bit passes
five hold buffers (175 ps at SS), because the partition's constraints give
`lk_*` a minimum input delay of 0 (review row DR-22). Every miss stands in
signoff/pending. Figures that time SRAM paths rest on the SRAMs' typical-only
views (with the 10% derate), and the top's rest on the partition's views as
well, so all timing figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.000 (`FIGURE lookups_per_cycle`) | bench, `+test=workload` |
| Latency | fixed, at most 17 cycles | 12 in every run, spread 0 | bench, all runs |
| Partition setup, SS | met with the grade's derates | +34.0 ps (sign-off, both modes); +55.9 ps in part-route-13 | part-route-7; part-route-13 |
| Partition hold, FF and SS | met | -2.8 ps at FF, 2 scan-input endpoints; +3.6 ps in part-route-13 | part-route-7; part-route-13 |
| Partition DRC / LVS | clean | 4 router violations at SRAM pins; none in part-route-13; KLayout deck and LVS pass in both | part-route-7; part-route-13 |
| Partition slew, clock slew | 100 ps / 60 ps | pass / pass | part-route-7 |
| Partition IR drop | 0.5% share of 2% | 0.33%; 0.343% in part-route-13 | part-route-7; part-route-13 |
| Partition power | | 53.05 mW at the workload, 51.69 mW of it in the SRAMs | part-route-7 |
| Top setup / hold, SS and FF | met | -28.0 ps (25 endpoints, key bus into column 3) / -7.7 ps (4 pass-through inputs) at sign-off; flat: -34.3 ps (34) / -23.1 ps (173) | top-route-12 with part-route-13 |
| Top power | | 453.76 mW at the workload (release: 453.5 mW, 424.4 mW of it in the SRAM macros of the eight partitions) | top-route-12 |
| Top DRC / LVS | clean | router 0; KLayout deck and LVS pass | top-route-12 |
| Top IR drop | 1.5% share of 2% | 1.46% VDD, 1.43% VSS (release: 2.57% and 2.56% on the old grid) | top-route-12 |
| Top max transition | 100 ps | 62 pins over at SS (137.7 ps worst) | top-route-12 |
| Top clock transition | 60 ps | pass | top-route-12 |
| Port skew, top | sign-off's bar (47.6 ps) | pass | top-route-12 |
| Partitions against the top's registers | level | -12.8 to +3.7 ps at SS, -24.8 to -13.7 ps at FF (flat timing) | top-route-12 with part-route-13 |
| Clock trunks on their layers | M5-M6 / M6-M7 | 91 wires (150.0 um) off in the partition; 167 wires (206.2 um) off at the top | part-route-13, top-route-12 |
| Scan | chains of at most 400 flops | 88 chains, 277 to 313 flops; shift simulation passes | part-route-13, top-route-12 |
| Partition utilization | 52% | 54.4% after routing | part-route-7 |
| Partition cells | about 21,500 planned | 12,318 at synthesis, 17,142 in the final database as sign-off counts them | part-route-7 |
| Top outline | about 2:1, channels at most 12 um | 645.41 x 305.64 um, channels 11.66 to 11.88 um | goals of the locked limits |
| Mutants | all killed | partition 100% and 100% in control; top all killed, control too | part-route-7, top-route-7 |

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
derivation against the committed fragment, three Liberty files whose tighter
limits it must keep and three it must reject. Logs go to build/ci/.

`make handoff` writes GDS, LEF, Liberty and SPEF at SS, TT and FF of both
levels, the netlists, the SDC by mode, the clock-routing and grade reports and a
manifest that lists each file with its corner and source database, and fails on
a missing or empty view (doc/integration.rst).

`build/` may be a link to a cache folder; everything in it is rebuilt by `make`.

## Open

Every open sign-off item stands in signoff/pending with its figure. In short:

- Flat timing misses setup by 33.1 ps on the key bus into column 3 in the
  release. Inside the partition each `lk_data` bit passed its input buffer and
  five hold buffers (175 ps at SS), because the partition's constraints gave
  `lk_*` a minimum input delay of 0 (review row DR-22). The constraints now
  give them 50 ps in both modes, which part-route-8 meets. At the top the key
  bus still leaves the request register about 100 ps after the partitions'
  registers are clocked (top-route-9 at global route). Flat timing has not
  been run on the new pair.
- Flat timing misses hold by 8.8 ps at FF on 28 pass-through inputs, which
  the top's own run passes (review row DR-25).
- Top slew: 87 pins over at SS in the release. 46 are on partition scan nets
  that cross a partition row, 138 um from the north strip to the channel
  over a partition where no repeater can stand, and 31 on the pass-through
  inputs' hold buffers in the west strip (review row DR-23). The flow now
  gives the nets over a partition three times the M7 spacing and BUFx16f
  drivers (review row DR-28); no routed top has been signed off with it.
- Top clock transition: 4 of 2,262 clock pins over 60 ps at TT in the
  release, each a register far from the buffer that drives it (review row
  DR-21). The flow now moves such sinks to a sibling buffer or a copy of
  their driver placed half-way (DR-29), not yet signed off.
- Top IR drop is 2.57% and 2.56% in the release against the top's 1.5%
  share, worst in the west strip, whose rows drain through one 0.12 um M5
  strap a rail. The flow now builds a grid with 0.408 um M5 straps, one more
  M5 pair in each side strip, 15 M7 pairs per column and 2.0 um M8 and M9,
  which reads 1.32% and 1.36% built into the release's routed top
  (runs/sixth-pass.rst). No top has been routed on it yet; its router's first
  pass took 12 h 48 min of CPU time and ended at 7,138 violations, 952 of
  them M3 shorts, against 111 on the old grid. The rule for the nets over a
  partition (triple M7 spacing, review row DR-28) doubles the top's routing
  time: without it the first pass reached the same violation counts in half
  the time.
- The top's router left one M6 spacing violation against a partition
  obstruction at the east end of column 3 (top-route-4b routed clean).
- The partition's router violations at SRAM pins (four in the release, one in
  part-route-8) and its hold miss on `scan_in[0]` (2.2 ps at FF) wait for the
  ECO stage. It repairs hold with the FF corner alone loaded, as sign-off
  reads it. The router's first pass on the routed partition read about 500
  violations even with nothing changed, all on nets of the tree's
  non-default rule. With those rules taken off before the route it read 21
  after its first pass and ended with 5, four on the one net it routes again
  from the database's own violation, whose box guides let it cross an SRAM
  on M4, so the stage stays off (runs/sixth-pass.rst).
- The clock-routing report fails: 75 trunk wires (137.5 um) and 52 vias of the
  partition are off M5-M6, short escapes near pins and in the small gated
  trees, none under the M6 band; at the top 129 wires (278.6 um) and 81 vias
  are off M6-M7.
- The pass-through inputs' port buffers stand in the stage-1 regions, so each
  pin drives 107 to 242 um of wire alone (review row DR-18). Review rows DR-21
  to DR-25 on the stage placement and clock grouping are not fixed.
