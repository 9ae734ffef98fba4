# Killyleagh-TSE

Killyleagh-TSE is a temporal-shift video recognition engine in ASAP7 at 1.1 GHz. It runs the INT8 convolution layers
of a temporal-shift network on live video, fed and drained over 128-bit AXI4-Stream interfaces at 800 MHz. Four
copies of one hardened tile (`tse_tile`), each with four 256x64 SRAMs and an array of 8 x 4 multiply-accumulates,
sit around a spine at the top (`tse_top`) that holds the packet decoder, the layer sequencer, two 256x128 weight
banks, the requantizer, two 256x64 output banks, memory BIST and an IEEE 1149.1 test access port.

![routed top](runs/tse_top_route.png)

The routed top of run 21, 241.49 x 246.78 um: the four tiles, the spine with the low weight macro at its west end,
the high weight macro and the output queue at its east end, and the test ports' channel at the south.

Release 1.1 is commit 8668344: run 21, one `make signoff` from a clean checkout of commit 371ae6c, gave SIGNOFF PASS
at `tse_tile` (28 checks) and at `tse_top` (29 checks), with the project checks passing and the figures recorded in
runs/signoff.csv (runs/21_signoff.rst), and `signoff run --release` passed at both levels on commit 8668344, which
records them. The figures in this file come from run 21 unless a row names another run. signoff/pending is empty.

## Targets

Figures come from the runs named. Timing rests on the SRAMs' typical-only Liberty, and at the top also on the tile's
timing model, so every timing and power figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps setup uncertainty | 1,100 MHz, WNS >= 0 | tile +33.7 ps; top +16.7 ps (sign-off and flat) | 21 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | tile +13.3 ps; top +5.5 ps (sign-off and flat) | 21 |
| tile clock pins at the top | within 10 ps of their target at SS and FF | -6.4 to -2.7 ps (SS), +5.6 to +6.9 ps (FF) | 21 |
| stream ports at 800 MHz | input 550 ps, output 500 ps | constrained; the top's slack check passes them | 21 |
| test ports | 40% of their period | constrained; slack passes at both levels, shift mode included | 21 |
| tile utilization (cells over core less macros) | 56% routed | 56.4%; 70.3% with macros counted | 21 |
| outline | tile 9,220 um2, top 59,600 um2 | 9,217 and 59,594 um2 | 21 |
| channel between tiles | at most 10 um | 6.024 um | 21 |
| static IR drop at workload power | tile 0.6%, top 1.8% (3% at 1.25 x peak) | tile 0.39% VDD, 0.43% VSS; top 1.00% VDD, 1.19% VSS | 21 |
| slew | at most 0.32 ns | met at both levels at every corner | 21 |
| SLVT share | at most 25% a level | tile 19.3%, top 20.9% | 21 |
| signal layers | M1 to M6 tile, M1 to M7 top | set in the flow; both routed levels checked | 21 |
| throughput, 3x3 layer of 64 by 64 channels | at most 302 cycles a pixel at 8 rows | 288 | 21 |
| cells | tile about 27,000; all levels about 122,000 | logic cells (sign-off): tile 22,678, top 30,744, all levels 121,456; placed: tile 26,546, top's own 35,007, all levels 141,191 | 21 |
| bench coverage | 90% of lines and branches | top 99.5% / 99.4%, tile 100% / 100% | 21 |
| mutants | 85% of all, 70% of control | tile 96.7% / 95.0%, top 93.3% / 95.0% | 21 |
| workload power | none | tile 40.4 mW; the top with its tiles 208.2 mW | 21 |

Release 1.1 set its own targets after release 1.0, measured on run 21's routed, extracted top:

| figure | 1.0, run 18 | target | 1.1, run 21 |
|---|---|---|---|
| hold buffers at the top | 7,400 | at most 2,000 | 381 (met) |
| top's own placed cells | 41,933 | lower by what the hold buffers give up | 35,007 (met) |
| workload power, top with its tiles (sign-off) | 208.41 mW | lower | 208.16 mW (met) |
| tile clock pins against target | SS -8.4 to -5.2 ps, FF +12.5 to +14.5 ps | within 10 ps at both | SS -6.4 to -2.7 ps, FF +5.6 to +6.9 ps (met) |
| setup at SS (sign-off and flat) | +9.1 ps | at least +9.1 ps | +16.7 ps, +16.7 ps flat (met) |
| hold at FF, both modes (sign-off and flat) | +9.3 ps, +7.5 ps flat | at least 0 | +5.5 ps, +5.5 ps flat (met) |
| IR, slew, capacitance, DRC, LVS, outline, utilization, SLVT | pass | pass | pass (met) |

RTL freeze: commit 648bfd6. After it, one change came from a design review: the shared March C- engine and the one
assertion-arming block, proved equal to the frozen RTL for the tile and the top's own logic.

## What is open

- Release 1.2 is not yet made. Main holds its flow after release 1.1: the tile's input hold budget from figures, with
  a timing model that carries the derates, the clock pin's slew and input slew tables, and hold repair with the kit's
  delay cells; spare cells at both levels with their check; SRAM clock taps chosen at both corners (65 ps at SS and
  28 ps at FF); and the ECO routing fix below. Run 24 rehearsed it, with SIGNOFF PASS at both levels and the project
  checks passing, but its top was built from a later commit than its tile and resumed once at the swap stage, so it
  is not the release run: 666 hold buffers a tile (1.1: 2,344), all levels' placed cells 137,238 (141,191), workload
  power 207.03 mW (208.16), the odd output SRAM's tap 64.2 ps ahead at SS and 29.2 ps at FF (32.6 and 1.3). The
  figures elsewhere in this file are release 1.1's.
- The hold ECO's routing ended with 288 metal spacing markers in run 20. Their cause is found (run 22): the router
  reads the clock nets' kept wires back without the tapering that had exempted their pin vias from the tree's
  non-default spacing. While an ECO routes, those wires now go to the router without the rule: trials of 38 hold
  buffers on run 21's routed top and of 24 on run 24's routed to 0 markers.
- Surviving mutants: at the top 11 (the reset value of ``m_axis_tuser``), 30 (one tile's March address bit
  inverted, which reads and writes alike) and 108 (one tile's engine done early, which the top's own engine masks);
  in the tile 7 and 103 (run 14). The bench's BIST fault test took the other BIST survivors.
- The rtl check is not a full proof at the top: 8 of 22,007 compare points (the output FIFO's bit 129) rest on
  20,000 random cycles.
- Timing and power rest on the SRAMs' typical-only Liberty and, at the top, on the tile's timing model (flat timing
  passes as a cross-check), so every timing and power figure is an estimate.

## Releases

Releases are named by commit, since the repository carries no tags.

Release 1.1 is commit 8668344: the design and flow of run 21 (built from commit 371ae6c, which 8668344 changes only
in records and documents), with its sign-off figures recorded. `signoff run signoff/tse_tile.toml --release` and
`signoff run signoff/tse_top.toml --release` both passed on it (run 21 record). What changed from 1.0, with the
function and RTL unchanged:

- each level orders its scan chains again along the built clock tree, so consecutive flip-flops share a leaf buffer
  (design review R34);
- hold is repaired with margins derived from the estimate's measured error, 12 ps at the top and 16 ps in the tile,
  in place of 20 and 15 ps (R35);
- the tile clock H is RVT BUFx12 throughout, and a routed stage swaps threshold-voltage flavours of its buffers and of
  the clock tree step's delays on the extracted wires, which puts each tile clock pin within 7 ps of its target at
  both corners (R36 to R38);
- the same stage takes setup paths under 12 ps at SS and hold paths under 5 ps at FF by flavour swaps, with no
  routing (R39, run 20 record).

Release 1.0 is commit 1943585 (run 18), and stays buildable from it.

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
| `make ir-maps IR_RUN='run 21'` | pictures of both rails' static IR drop at both levels from the last sign-off runs, with a colour scale, the tiles, SRAMs, bump pads and feed points, and the run named in the title, into `runs/` |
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
which `make check-cases`, `make spare-check-cases`, `make scan-shift-faults`, `make four-state-fault` and
`make bist-netlist-fault` repeat.

| check | command | what it holds |
|---|---|---|
| tile floorplan and utilization | `scripts/check_floorplan.py` | outline, macro places and orientation, keep-outs, pin sides, chains, routing layers, utilization both ways (56% target) |
| top floorplan and channels | `scripts/check_top_floorplan.py` | macro orientation (R0, R180, MX, MY only), tile orientation, port sides, plain channels of at most 10 um |
| SLVT share | `scripts/slvt_share.py` | at most 25% of each level's own cells |
| spare cells | `scripts/spare_check.py` | each level's spare cells by type and island against the plan's tables, inputs tied, outputs open, dont_touch, every register within reach of an island |
| flat timing | `scripts/flat_timing.sh` | both levels' final netlists and parasitics in one OpenSTA session a mode and corner, setup at SS and hold at FF, and the worst hold through each tile copy's inputs on a line of its own |
| scan shift | `scripts/scan_shift.py` | a pseudo-random shift through every chain of both levels on the final netlists, chains traced from the netlist |
| four-state reset | `scripts/four_state.py` | Icarus from an all-X start: no control output unknown after the specified resets |
| BIST on the netlists | `scripts/bist_netlist.py` | all 20 SRAMs pass March C- through the TAP, and each planted fault sets its own macro's flag alone |
| feed points | `scripts/power_sources.py` | the sign-off's IR feed points of both levels equal those read off the floorplanned top |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files.
