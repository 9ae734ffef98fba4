Revision 1's ECO routing in one run of the stage
================================================

Run 30 is one run of eco/rev1/route.sh from its first round, at commit ce3c3ee, on the inputs of run 28: the logic
ECO's patched database and DEF (48 spares, 96 changed nets) on a copy of run 25's routed top, with
``ROUTE_CORES=8-11`` (four threads pinned). Runs 28 and 29 reached the same point only in pieces. It ran from 06:03
to 06:42 (39 minutes), beside the start of the release run.

.. list-table::
   :header-rows: 1

   * - round
     - route (s)
     - router markers
     - new checker markers
     - what the next round does
   * - 1 to 4
     - 289, 225, 206, 228
     - 11, 2, 1, 1
     - -
     - moves the branch or releases the held neighbour at each marker
   * - 5
     - 164
     - 0
     - 4, corner spacing against held wiring
     - keeps the four clear by squares at the held corners near them
   * - 6
     - 246
     - 3, at a branch's old pin that a square blocks
     - -
     - moves that branch to another old pin
   * - 7
     - 178
     - 0
     - 2
     - keeps the two clear
   * - 8
     - 233
     - 3
     - -
     - moves the blocked branch
   * - 9
     - 181
     - 0
     - 0
     - none: the wire check passes and the stage ends

The result is the database that run 29 pieced together, byte for byte (the same MD5 of ``6_1_fill.odb``), so run
29's lines from ``signoff run signoff/tse_top_rev1.toml --only routing,frozen`` hold for it: routing 6 of 6, frozen
19 of 19. The wire check reads 98 nets that differ from the base, the 96 changed nets on M1 to M6 and V1 to V5 and
two released ones (``u_out_bank/_1079_`` and ``status_beat[89]``, M1 to M4), and
``eco/rev1/frozen_table.py --check signoff/tse_top_rev1.toml`` passes on it (11 layers and 59 names as the change
gives them). The stage therefore goes into the release run unchanged. It was not finished, timed or DRC-checked here;
the release run does all three.
