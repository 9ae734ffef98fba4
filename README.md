# Killyleagh-TSE

Killyleagh-TSE is a temporal-shift video recognition engine in ASAP7 at 1.1 GHz. It runs the INT8 convolution layers
of a temporal-shift network on live video, fed and drained over 128-bit AXI4-Stream interfaces at 800 MHz. Four
copies of one hardened tile (`tse_tile`), each with four 256x64 SRAMs and an array of 8 x 4 multiply-accumulates,
sit around a spine at the top (`tse_top`) that holds the packet decoder, the layer sequencer, two 256x128 weight
banks, the requantizer, two 256x64 output banks, memory BIST and an IEEE 1149.1 test access port.

![routed top](runs/tse_top_route.png)

The routed top of run 19, 241.49 x 246.78 um: the four tiles, the spine with the low weight macro at its west end,
the high weight macro and the output queue at its east end, and the test ports' channel at the south.

Both levels are signed off on main: run 19, one `make signoff` from a clean checkout of commit 6044e69, gave SIGNOFF
PASS at `tse_tile` (28 checks) and at `tse_top` (29 checks), with the project checks passing and the figures recorded
in runs/signoff.csv (runs/19_signoff.rst). Run 19 orders the scan chains along the built clock trees and repairs hold
with margins derived from the estimate's measured error, which took the top's hold buffers from 7,400 to 373. It
missed two of its own targets (the tile clock pins and setup at SS, below), so it is not released: the release is
still 1.0, commit 1943585 (run 18). The figures in this file come from run 19 unless a row names another run.
signoff/pending is empty.

## Targets

Figures come from the runs named. Timing rests on the SRAMs' typical-only Liberty, and at the top also on the tile's
timing model, so every timing and power figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps setup uncertainty | 1,100 MHz, WNS >= 0 | tile +33.7 ps; top +6.0 ps (sign-off and flat) | 19 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | tile +13.3 ps; top +5.1 ps (sign-off and flat) | 19 |
| tile clock pins at the top | within 10 ps of their target at SS and FF | routed +18.1 to +21.6 ps (SS), +10.0 to +13.0 ps (FF) (open) | 19 |
| stream ports at 800 MHz | input 550 ps, output 500 ps | constrained; the top's slack check passes them | 19 |
| test ports | 40% of their period | constrained; slack passes at both levels, shift mode included | 19 |
| tile utilization (cells over core less macros) | 56% routed | 56.4%; 70.3% with macros counted | 19 |
| outline | tile 9,220 um2, top 59,600 um2 | 9,217 and 59,594 um2 | 19 |
| channel between tiles | at most 10 um | 6.024 um | 19 |
| static IR drop at workload power | tile 0.6%, top 1.8% (3% at 1.25 x peak) | tile 0.395% VDD, 0.425% VSS; top 1.00% VDD, 1.19% VSS | 19 |
| slew | at most 0.32 ns | met at both levels at every corner | 19 |
| SLVT share | at most 25% a level | tile 19.3%, top 20.9% | 19 |
| signal layers | M1 to M6 tile, M1 to M7 top | set in the flow; both routed levels checked | 19 |
| throughput, 3x3 layer of 64 by 64 channels | at most 302 cycles a pixel at 8 rows | 288 | 19 |
| cells | tile about 27,000; all levels about 122,000 | logic cells (sign-off): tile 22,678, top 30,744, all levels 121,456; placed: tile 26,546, top's own 34,998, all levels 141,182 | 19 |
| bench coverage | 90% of lines and branches | top 99.5% / 99.4%, tile 100% / 100% | 19 |
| mutants | 85% of all, 70% of control | tile 96.7% / 95.0%, top 93.3% / 95.0% | 19 |
| workload power | none | tile 40.4 mW; the top with its tiles 208.1 mW | 19 |

The hold and clock work after release 1.0 set its own targets, measured on run 19's routed, extracted top:

| figure | 1.0, run 18 | target | run 19 |
|---|---|---|---|
| hold buffers at the top | 7,400 | at most 2,000 | 373 (met) |
| top's own placed cells | 41,933 | lower by what the hold buffers give up | 34,998 (met) |
| workload power, top with its tiles (sign-off) | 208.41 mW | lower | 208.15 mW (met) |
| tile clock pins against target | SS -8.4 to -5.2 ps, FF +12.5 to +14.5 ps | within 10 ps at both | SS +18.1 to +21.6 ps, FF +10.0 to +13.0 ps (missed) |
| setup at SS (sign-off and flat) | +9.1 ps | at least +9.1 ps | +6.0 ps (missed) |
| hold at FF, both modes (sign-off and flat) | +9.3 ps, +7.5 ps flat | at least 0 | +5.1 ps, +5.1 ps flat (met) |
| IR, slew, capacitance, DRC, LVS, outline, utilization, SLVT | pass | pass | pass (met) |

RTL freeze: commit 648bfd6. After it, one change came from a design review: the shared March C- engine and the one
assertion-arming block, proved equal to the frozen RTL for the tile and the top's own logic.

## What is open

- The tile clock pins arrive 18.1 to 21.6 ps after their target at SS and 10.0 to 13.0 ps at FF (run 19; release
  1.0 had -8.4 to -5.2 ps and +12.5 to +14.5 ps). The H's weak RVT feed repeater, chosen so that the H scales from
  FF to SS like its target, put the H within 3.5 ps at both corners after the clock tree, but its delay grew with the
  routed load (design review R37, run 19 record). A trial with a strong RVT H routed inside the band at SS but 9.3
  to 13.9 ps late at FF, so the trim must also read the H's routed wires; that is not built.
- Setup at SS at the top is +6.0 ps on a requantizer path (release 1.0: +9.1 ps, runs 16 and 17: +28.9 ps), under
  the +9.1 ps that the hold work was to keep; the cause is not established.
- Neither miss can stand in signoff/pending: the sign-off command does not judge either figure, and it fails a
  pending row under which nothing fails.
- Surviving mutants: at the top 11 (the reset value of ``m_axis_tuser``), 30 (one tile's March address bit
  inverted, which reads and writes alike) and 108 (one tile's engine done early, which the top's own engine masks);
  in the tile 7 and 103 (run 14). The bench's BIST fault test took the other BIST survivors.
- The rtl check is not a full proof at the top: 8 of 22,007 compare points (the output FIFO's bit 129) rest on
  20,000 random cycles.
- Timing and power rest on the SRAMs' typical-only Liberty and, at the top, on the tile's timing model (flat timing
  passes as a cross-check), so every timing and power figure is an estimate.

## Release 1.0

Release 1.0 is commit 1943585: the design and flow of run 18, with its sign-off figures recorded.
`signoff run signoff/tse_tile.toml --release` and `signoff run signoff/tse_top.toml --release` both passed on it
(run 18 record). Signed off: both levels, every check of the sign-off command. Not signed off, because the command
does not judge them: the tile clock pins at FF and the other items that stood open then. Releases are named by commit,
since the repository carries no tags; 1.0 stays buildable from commit 1943585. Main has moved on to run 19's flow,
which is signed off but not released.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (specification), the interface manual, the design review table, the integration notes and the power grid as built |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` holds the SRAM simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench, the scan shift, four-state and netlist BIST benches and their cell models |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level, floorplan generators, scan and clock tap scripts |
| `signoff/`, `designs/` | sign-off configurations, the list of open items and design files; the limits files are locked |
| `scripts/` | the project's own checks and the CI script |
| `runs/` | the runs table, the records of runs that decided something, sign-off figures and layout pictures |

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants at both levels; the tile through placement with its floorplan, scan shift and early sign-off checks; the four-state reset simulation; the top through placement with its floorplan check and early sign-off |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, then `signoff run` at each level and the project checks; several hours |
| `make views` | the hand-off views of both levels in `build/tse_tile/views` and `build/tse_top/views`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF a corner and SDC a mode |
| `make bist-netlist` | the memory BIST through the TAP on the final netlists, then a planted fault in each macro's model, one a run |
| `make ir-maps IR_RUN='run 19'` | pictures of both rails' static IR drop at both levels from the last sign-off runs, with a colour scale, the tiles, SRAMs, bump pads and feed points, and the run named in the title, into `runs/` |
| `make top-queue-path` | wire and worst slack at SS of the output queue's read data on the routed top |
| `make top-hold-classes`, `make tile-hold-classes` | each hold buffer of the routed level classed by the path that it repairs, chain connections by where their clock paths part, and each endpoint's hold slack at FF on the estimates against the extraction, by class |
| `make top-htree-swaps` | the tile clock pins' error on the routed top as built and with the H's feed repeater swapped and delays put ahead of the register tree, in a session that writes nothing |
| `make top-power-sources` | reads both levels' sign-off feed points off the floorplanned top and compares them with the `[power]` tables of the sign-off configurations |
| `make project-checks` | the project's own checks on the final databases (below) |
| `make tile-place`, `make tile-final` | the tile to placement, or on to GDS, in `build/tse_tile` |
| `make top-place`, `make top-final` | the top to placement, or on to GDS, in `build/tse_top`, on the tile's views |
| `make cases` | regenerates the bench's inputs and expected outputs from the reference model |
| `make bench`, `make mutants` | the function checks of the sign-off command alone |

The project's own checks cover what the sign-off command does not measure. Each was seen to fail on a bad input,
which `make check-cases`, `make scan-shift-faults`, `make four-state-fault` and `make bist-netlist-fault` repeat.

| check | command | what it holds |
|---|---|---|
| tile floorplan and utilization | `scripts/check_floorplan.py` | outline, macro places and orientation, keep-outs, pin sides, chains, routing layers, utilization both ways (56% target) |
| top floorplan and channels | `scripts/check_top_floorplan.py` | macro orientation (R0, R180, MX, MY only), tile orientation, port sides, plain channels of at most 10 um |
| SLVT share | `scripts/slvt_share.py` | at most 25% of each level's own cells |
| flat timing | `scripts/flat_timing.sh` | both levels' final netlists and parasitics in one OpenSTA session a mode and corner, setup at SS and hold at FF |
| scan shift | `scripts/scan_shift.py` | a pseudo-random shift through every chain of both levels on the final netlists, chains traced from the netlist |
| four-state reset | `scripts/four_state.py` | Icarus from an all-X start: no control output unknown after the specified resets |
| BIST on the netlists | `scripts/bist_netlist.py` | all 20 SRAMs pass March C- through the TAP, and each planted fault sets its own macro's flag alone |
| feed points | `scripts/power_sources.py` | the sign-off's IR feed points of both levels equal those read off the floorplanned top |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files.
