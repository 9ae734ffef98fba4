Hold ECO that routes only what it buffers
=========================================

Runs 34 to 38, 40, 42 and 43 are trials of the flow's hold ECO (``make top-eco-hold``) at a 10 ps margin in place of
the flow's 5 ps, on copies of run 31's revision 0 top at the stage's input (``5_7_swaps.odb``), each finished with
the stock final report and compared with run 31's final top by ``make top-eco-hold-check``. The margin picks the
same 24 endpoints as the trial on run 25's top that release 1.3 recorded: 23 ``input_beat`` registers of the stream
input and one weight bank scan input, between +7.5 and +10.0 ps on the stage's extraction.

Release 1.3's stage legalized the buffers with every cell free to move, removed and placed fill again, and routed
the whole top again with the detailed router, which moved neighbouring wires. In run 25's trial that shortened the
port net of ``s_axis_tdata[127]`` (5.8 to 2.4 fF), and hold at its register fell from +14.9 to +7.9 ps. The stage
now places only the buffers, with every other cell locked, and routes the nets whose pins changed with the
routing stage of a metal-only change (eco/route/route.sh), which holds every other wire as special wiring in a
scratch session and splices the new wiring back.

Trials
------

Run 34 placed each buffer at the legal site nearest its endpoint. Two buffer outputs landed under held M2 wiring,
which the router could reach only by shorting it, so the neighbours were released and routed again. Boxes and
corner squares that the next rounds put around the markers then closed the access of two more buffers' pins, and
after five rounds (1,092 s) five held nets had been routed again, among them the clock leaf
``clknet_4_11_0_u_axis_rx/entry_clock[1]`` and the weight bus net ``wgt_data_north[115]``. Hold at FF moved by more
than 0.5 ps at 32 endpoints that the ECO did not buffer, down by up to 1.85 ps (``u_tile2/wgt_data[115]``) and up by
up to 2.37 ps.

Two more trials, a free site either side of each buffer and no clock net released, were stopped in their third
round: the same buffer at the weight bank drew the same releases.

The cause was the buffers' sites. Every marker of run 34's first round lay on M2 at a buffer's pin, against held
wiring that runs over the buffer, so the pin had no free track. eco_hold_sites.py now
chooses, within 3 um of each endpoint, a free site with a free site either side over which no other net's M1, V1 or
M2 shape runs. All 24 found one, 0.4 to 5.8 um from their endpoints, three of them under one M2 shape.

Run 35 used the chosen sites, and the next round released the held net named by a corner-spacing marker. The first
route ended with no router marker, the checker found one corner-spacing marker (M3, ``net5912`` against
``net5942``), and the second round routed ``net5942`` again and ended clean, in 338 s.

Run 36 kept the corner marker clear by squares at the held corners around it, as revision 1's routing does, and
released nothing: 48 nets differ from the base, exactly the 24 new nets and the 24 nets whose load the buffers
took, in two rounds and 306 s. ``make top-eco-hold-check`` on it, ``func``::

    hold compare: 5 endpoints in the fan-out of the routed nets, largest change 0.45 ps at u_tile1/wgt_data[126] (163.31 -> 162.86 ps)
    hold compare: 24 of 24 buffered endpoints timed here, worst 8.13 -> 20.15 ps; 14242 other endpoints, largest change 1.20 ps at u_tile2/wgt_data[29]
    hold compare: worst hold 8.13 -> 10.25 ps
    MOVED u_tile2/wgt_data[29] 79.52 -> 80.72 ps
    FAIL hold compare: 0 buffered endpoints did not rise, 20 others moved over 0.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 25's trial (release 1.3's stage)
     - run 34
     - run 35
     - run 36
   * - buffers, rounds, stage time
     - 24, one route
     - 24, 5 rounds, 1,092 s
     - 24, 2 rounds, 338 s
     - 24, 2 rounds, 306 s
   * - nets routed that the ECO did not buffer
     - not counted (whole top routed)
     - 5, a clock leaf among them
     - 1
     - 0
   * - worst buffered endpoint, hold at FF
     - +8.1 to +20.1 ps
     - +8.13 to +19.89 ps
     - +8.13 to +20.13 ps
     - +8.13 to +20.15 ps
   * - hold at ``s_axis_tdata[127]``'s register
     - +14.9 to +7.9 ps
     - +14.88 to +14.89 ps
     - +14.88 to +14.76 ps
     - +14.88 to +14.78 ps
   * - other endpoints moved over 0.5 ps in ``func``
     - not measured
     - 32: 18 up (at most 2.37 ps), 14 down (at most 1.85 ps)
     - 20, every one up (at most 1.20 ps)
     - 20, every one up (at most 1.20 ps)
   * - worst hold at FF, ``func`` and ``shift`` (final report)
     - +7.9 ps
     - +10.2, +10.2 ps
     - +10.2, +10.2 ps
     - +10.2, +10.2 ps
   * - setup at SS (final report)
     - +19.5 ps
     - +19.5 ps
     - +19.5 ps
     - +19.5 ps
   * - router markers, new checker markers at the end
     - 0
     - 0, 0
     - 0, 0
     - 0, 0

The 20 endpoints that rose in run 36 are the eight FIFO entries' ``word[75]`` and ``word[69]`` registers of the
stream input, ``input_beat[72]``'s scan input and three of tile 2's weight inputs. None of them is in the fan-out of
a buffered net. Outside the ECO's nets, the SPEF's net capacitance rose by up to 0.26 fF, at
``wgt_data_north[29]`` the most (tile 2's ``wgt_data[29]`` +79.52 to +80.72 ps), from coupling to the new wires
beside them, and fell by no more than 0.12 fF. The check counts these endpoints, since the ECO did not touch them,
so it fails run 36 on coupling alone, with hold higher at every one of them.
In ``shift`` the same check finds four such endpoints (``input_beat[72]``'s scan input and the three tile 2
inputs), and the one buffered endpoint that ``shift`` times rises from +9.60 to +26.22 ps.

Runs 37 and 38 tried to take the coupling away by giving the routed nets double spacing in the scratch session (a
non-default rule of spacing only, dropped at the splice). With it on M2 to M7 (run 37) the first route took 1,601 s
and left 14 markers. On M3 to M7 (run 38) it took 842 s and left two M3 spacing markers against the held weight bus
net ``wgt_data_north[81]``, which the next round would have routed again. Both were stopped there.

At the flow's 5 ps margin the stage finds no endpoint on run 31's inputs, as in run 31, and writes nothing, so
``make signoff`` leaves revision 0 as run 31 built it.

The routing stage's weakness that run 32 found, new wires spaced from held clock wires by the default rule, shows
in run 36 too: ``net5904`` runs 1.90 um beside ``clknet_0_u_axis_rx/entry_clock[1]`` (``CTS_NDR_22``, 48 nm on M4)
at 24 nm. It is the only such run among the 48 routed nets. Run 40 is run 36 with an obstruction around every held
wire of a net with a non-default rule on M3 and above, as wide as the rule's spacing exceeds the layer's (1,782 of
them). It routed the same 48 nets and no other in one round and 147 s, with 0 router and 0 new checker markers, and
a scan of the routed nets' neighbours (a script outside the repository) found no run closer than a held net's rule
allows. Its final report and hold check give run 36's figures: setup +19.5 ps, hold at FF +10.2 ps in both modes, the
same 20 endpoints up by 0.5 to 1.2 ps, and no endpoint more than 0.21 ps from run 36. The stage keeps run 40's form.

Coupling keep-outs (runs 42 and 43)
-----------------------------------

Every coupling that moved an endpoint in run 40 is on a track next to a new wire (run 40's SPEF against run 31's,
and the wires of both nets in run 40's database). The nets into tile 2's ``wgt_data[29]``, ``[20]`` and ``[34]``
gained 0.20 to 0.26 fF from routed nets running 1.7 to 2.9 um beside them on M3 at the minimum spacing of 18 nm.
The output net of ``input_beat[69]``, which feeds the eight ``word[69]`` registers and ``input_beat[72]``'s scan
input, gained 0.18 fF from ``net5848`` beside it on M3; that of ``input_beat[75]``, a buffered register, which feeds
the eight ``word[75]`` registers, 0.24 fF from ``net5840`` (1.46 um at 24 nm on M4) and ``net5828``. At tile 2's
inputs the tile model's hold time falls as the input slew grows, so a slower edge counts twice (``wgt_data[29]``:
arrival +0.62 ps, hold time -0.58 ps).

Runs 42 and 43 tried to keep the new wires off those tracks. Both are trials with an option added to a scratch copy
of eco/route/hold_route.py, not committed, on run 40's inputs, with the router pinned to cores 11 to 14 beside run
41: on M3 and M4, within 2 um of a routed net's pin, each held signal wire got an obstruction one pitch wider on
each side, which closes the tracks next to it.

- Run 42, keep-outs as stated: the new net into ``input_beat[58]`` had no way up from the buffer and shorted on M2
  with held nets at the register's pins, in each of three rounds (round 2 released the held scan net
  ``u_axis_rx/_1274_``, and round 3 routed it again with the same short). Stopped there.
- Run 43, the keep-outs cut 0.5 um either side of every routed net's pin: two rounds (70 and 66 s of routes), 0
  router and 0 new checker markers, the same 48 nets and no other, wire check passing. Setup +19.5 ps, hold at FF
  +10.2 ps in both modes, buffered endpoints +8.13 to +20.35 ps. The check still fails: 19 endpoints up by 0.59 to
  0.89 ps in ``func`` (the eight ``word[75]`` and eight ``word[69]`` registers and tile 2's ``wgt_data[20]``,
  ``[29]`` and ``[83]``), 3 in ``shift``. ``wgt_data[29]``'s coupling fell from 0.26 to 0.10 fF, but 18 of the 24
  buffers stand in a patch of about 4 by 11 um at the stream input's registers (sites x 20.6 to 24.8 um, y 141.2 to
  152.6 um), so the cuts around their pins leave most tracks there open, and ``net4604`` (tile 2's
  ``wgt_data[20]``) still runs 2.34 um beside a new wire at 18 nm.

The coupling comes from the buffers' own wires, on the pins and tracks that they must use among the stream input's
registers, and every endpoint that it moves rises. The stage keeps run 40's form, and the 0.5 ps rule stays unmet.
