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

The routed partition (run part-route-3, the flow's own picture): seven SRAM macros
in one row along the north edge with the M6 band over their top 20 um, the
logic band and the pins along the south edge, and M5/M6 straps over all.

![Routed top](runs/images/acl_top_routed.png)

The routed top (run top-route-1): eight partition copies in two rows of four,
the centre channel between the rows, the port strips along the edges, and the
top's M7 to M9 grid over all.

## Status

The partition has been taken to GDS three times and the top once, each judged
by a whole sign-off run. Nothing is signed off. The figures below come from the
runs in runs/index.rst. The partition's third build (part-route-3) was built on
commit ddea76d and the top (top-route-1) on commit 742e4c6. Since then the tree
step's rule for output port nets moved into the script that both levels share,
a routing comment changed and the top's sign-off configuration gained its
crossing and constant-output entries, so the next build of each level starts
again from its tree (runs/part-first-pass.rst, runs/top-first-pass.rst). The
bench, mutant and coverage figures are those of the CI run on this landing, and
the run records in runs/ have the report lines. Figures that time SRAM paths
rest on the SRAMs' typical-only views (with the 10% derate), and the top's rest
on the partition's views as well, so all timing figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.000 (`FIGURE lookups_per_cycle`) | bench, `+test=workload` |
| Latency | fixed, at most 17 cycles | 12 in every run, spread 0 | bench, all runs |
| Partition setup, SS | met with the grade's derates | +23.3 ps (sign-off, all modes) | part-route-3 |
| Partition hold, FF and SS | met | +3.0 ps (sign-off, all modes) | part-route-3 |
| Top setup / hold, SS and FF | met | -54.1 ps / -21.6 ps (sign-off, partitions by their views); flat: -144.3 ps / -29.7 ps (flow parasitics) | top-route-1 |
| Top IR drop | 1.5% share of 2% | 3.14% VDD, 3.29% VSS | top-route-1 |
| Max transition, data / clock | 100 ps / 60 ps | partition: 133.6 ps on scan_out[7] / 63.7 ps at TT on 5 pins | part-route-3 |
| Partition IR drop | 0.5% share of 2% | 0.31% VDD, 0.38% VSS at 53.1 mW | part-route-3 |
| Partition DRC / LVS | clean | KLayout deck clean; 4 router markers, 1 supply short (LVS) | part-route-3 |
| Partition utilization | 52% | 52.6% placed, 54.4% routed | part-route-3 |
| Partition cells | about 21,500 planned | 17,519 routed (12,123 at synthesis) | part-route-3 |
| Top cells | about 9,500 planned | 6,532 at synthesis, 31,946 with 5,792 taps after the tree | top-route-1, top-grt-4 |
| SLVT share | at most 32% of cells | 14.5% (partition), 7.1% of 26,154 cells (top, taps aside) | part-route-3, top-route-1 (check_floorplan.py) |
| Scan chains | at most 400 flops | 10 of 296 to 297 per partition, 8 at the top of 277 to 313 | scan_shift.py on part-route-3 and top-grt-4 |
| Top outline | about 2:1, channels at most 12 um | 645.41 x 305.64 um, channels 11.66 to 11.88 um | top-grt-4 |
| Top global route | no overflow | 0 | top-grt-4 |
| Top detailed route | clean | 0 violations after 16 iterations (85 min) | top-route-1 |
| Top DRC / LVS | clean | KLayout deck: 4 M4 spacing markers in 403 of 2,015 windows; LVS pass | top-route-1 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | part-route-3, CI |

The partition holds fewer cells than the plan's 21,500. Its size parameter
`LANES` was set to 5, the legal value nearest that count (runs/part-lanes-trial.rst),
which gives 10,240 rules in 56 SRAM macros. The block is about 14,000 placed cells
per partition before the clock tree and repair (17,500 routed) and about 32,000 at
the top with its taps after its tree, about 172,000 in all against the plan's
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

- The top's first route misses setup by 54.1 ps and hold by 21.6 ps at
  sign-off, and 144.3 ps of setup in the flat timing, which sees the partitions'
  registers clocked 28 to 66 ps after the top's at FF (scripts/flat_timing.py
  on the sign-off netlists and parasitics). Its scan_en and the
  partitions' scan_en and test_mode pins are driven by their ports without a
  buffer tree (they had no loads when the ports were buffered), 2,282 pins at
  60 ns, and its drop is 3.1 to 3.3% against its 1.5% share, worst in the
  north and south strips. The KLayout deck found 4 M4 spacing markers in the
  strips, and the clock-routing report 175 top trunk wires (592 um) off M6-M7.
  runs/top-first-pass.rst has the details.
- After the top's tree, hold repair puts about 6,000 buffers on the
  pass-through registers' scan inputs (up to -136 ps before repair), which
  points at skew between the stage registers that a chain links. The top has
  no repair after its tree: the flow's repair at global route ran past 40
  minutes, and a scripted ECO on a routed database, tried on the partition,
  restarted every net in the detailed router and crashed.
- The partition's third build leaves 4 router markers and one supply short
  (LVS) at bank 2's pins under the M6 band, where bank 2 and bank 3 face each
  other's pin edges across a 10 um channel. Turning bank 2 or widening that
  channel is a floorplan change.
- Its scan outputs never had port buffers (the chains are joined to the ports
  after the flow buffers them), and that build kept every output port net from
  repair, so scan_out[7] reaches 133.6 ps. The tree step now keeps only the
  ports that a buffer drives, which the next build of each level takes up. Five partition clock pins are at up to 63.7 ps at TT against 60, and
  the cause is not traced.
- The clock-routing report of the partition finds 113 trunk wires (196 um) and
  91 vias off M5-M6, the longest an 18.6 um run on M4 along the north edge
  under the M6 band.
- On the first pass the gate-level run of the synthesized netlist from all-ones
  flip-flops could not settle one table write in the config-reset run; the later
  builds passed it, and the cause is not understood.
- The floorplan changes of the first pass (both pass-through stages a sixth of
  the die in from their edges, the pair merges of columns 0 and 1 half-way along
  the channel, the partitions' M5 and M6 obstructions as routing blockages of
  the top) and the pass-through input buffers in the stage-1 region are recorded
  in the specification and runs/, but have not had the independent review that
  the plan had.
