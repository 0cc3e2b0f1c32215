Run 10: clock leaf trim and release 1.0
=======================================

Run 10 takes the RTL from an empty ``build/`` through ``make signoff ROUTE_THREADS=10`` in one
invocation, started at commit 914c985: every stage at 8 threads, global and detailed routing and the
ECO round at 10. It has the tree of commit 9f32ae0 and adds a trim of the clock leaves on extracted
wires to the ECO round. The whole sign-off run inside ``make`` ended in SIGNOFF PASS, and so did the
release run (``signoff run signoff/sopris_fse.toml --release``) and the ``--record`` run on the same
database. This database is release 1.0. Later commits change only documents, the run records,
``runs/signoff.csv`` (written by the record run), the layout picture and the script that cuts the
worst-path excerpts, none of which the flow reads.

Run 10 took 1 hour 50 minutes (02:04 to 03:54 by the machine's clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Platform copy, synthesis, floorplan, power grid
     - 1.6 min
   * - Placement
     - 6.2 min
   * - Clock tree
     - 3.1 min
   * - Global and detailed route, extraction
     - 37.6 min (detailed route 29.5 min, peak 26.1 GB)
   * - ECO round
     - 33.6 min (74 cells, one full detailed route of 28.4 min)
   * - Extraction, GDS, hand-off views and their read-back
     - 5.8 min
   * - Own checks (clock tree twice, scan shift, four-state reset)
     - 5.0 min
   * - Whole sign-off run (``-j 8``)
     - 17.3 min

The release run and the record run then ran side by side at ``-j 7`` each, 25.6 and 25.3 minutes.

Clock tree
----------

Placement and the tree stage reproduced run 9's placement and the tree of the route-only trial of
9f32ae0 exactly, and the routed database read the same 80.7 ps of skew at SS as that trial
(``07-fifth-pass.rst``).
Comparing the tree stage with the extracted route, buffer by buffer, showed the cause. The tree stage
estimates every clock wire with M5's resistance, and the extracted arrivals moved by region: the
level buffers at the edge of the die came out about 22 ps earlier than estimated
(``clk_level_sibling_89``, 269.4 to 246.2 ps), those at the centre 1 to 5 ps
(``clk_level_sibling_67``, 293.7 to 292.6 ps). The gate copies in the centre, which the tree stage had
balanced against the rest, therefore ended the spread. The latest, ``u_trie.u_done_gate.u_gate_copy_664``,
is an ICGx2 driving three registers over 44 um, 12 ps behind the next sink, with 75 ps of clock-pin
slew at SS.

No tree-stage rule can see a shift that depends on where the router puts the wires, so the ECO round
now trims the leaves on the extracted parasitics (``flow/clock_trim.tcl``). Trying every size of that
gate on the trial's database first showed the room: the DC gates pull its registers in by 19 to 21 ps
(ICGx4 341.2 ps, ICGx5p33DC 331.0, ICGx8DC 328.8). A first version judged each size by the driver's
own pins, and its upsized gates loaded their parents, which moved a neighbouring copy 12 ps later
(71.9 ps left). The trim now judges each size by the spread of the whole tree, with the arrivals of
every driver that shares the parent's net. It runs when the spread at SS is over 66 ps or a leaf has
more than 55 ps of clock-pin slew at SS. From the round's report::

    u_trie.u_done_gate.u_gate_copy_664                 ICGx2_ASAP7_75t_L      ICGx8DC_ASAP7_75t_L       327.9    328.8     25.2
    u_trie.u_done_gate.u_gate_copy_672                 ICGx4_ASAP7_75t_L      ICGx8DC_ASAP7_75t_L       319.3    325.8     29.8
    u_rule.u_table_gate.u_gate_copy_569                ICGx4_ASAP7_75t_L      ICGx8DC_ASAP7_75t_L       322.8    325.6     22.6
    clkbuf_leaf_48_clk_pin_root_net_regs               BUFx16f_ASAP7_75t_L    BUFx24_ASAP7_75t_L        273.4    274.4     16.5
    spread before 80.7 ps, after 65.5 ps (269.7 to 335.2), 11 drivers resized

Seven of the eleven were ICGx2 copies over the slew bound, sized first; the other four ended the
spread. The round's full reroute moved the spread by less than a picosecond, as in run 9 (93.5 ps
routed, 93.4 ps final). Figures are from ``scripts/check_clock_tree.tcl`` (late arrivals with the 5%
derate):

.. list-table::
   :header-rows: 1

   * - core_clk (ps)
     - Run 9, final
     - Run 10, tree stage
     - Run 10, routed
     - Run 10, final
   * - Insertion at SS (limit 350)
     - 345.9
     - 348.5
     - 349.7
     - 334.9
   * - Earliest sink at SS
     - 252.4
     - 287.5
     - 269.0
     - 268.7
   * - Skew at SS (limit 80)
     - 93.4
     - 61.0
     - 80.7
     - 66.3
   * - Skew at TT, FF
     - 75.2, 64.8
     - 55.6, 53.0
     - 66.5, 58.7
     - 55.5, 51.3
   * - Clock-pin slew at TT, sign-off (limit 60)
     - 81.4
     -
     -
     - 36.2

The routed column is the route-only trial of 9f32ae0, whose database run 10's route equals (same
timing, same spread in the ECO round's first report). ``axil_clk`` ends at 280.3 ps of insertion and
17.4 ps of skew at SS (limit 420 and 80). The latest core sink is now ``u_fst.g_entry[2].entry[113]``
and the earliest ``u_fst.s3_key[49]``, both registers.

Global route to extraction
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (ps)
     - Run 9
     - Run 10
   * - Global route, before repair: setup at SS, hold at FF
     - -29.6, +1.1
     - -21.3, -2.4
   * - Global route, after repair: setup at SS, hold at FF
     - -1.9, +13.4
     - -7.5, +10.6
   * - Extracted route: setup at SS, hold at FF
     - -5.4, +4.1
     - +9.1, +8.2
   * - ECO round: cells changed
     - 65
     - 74 (11 of them the clock trim)

The routed database had no timing violation, so the round ran for the clock trim alone, and its
repairs then worked on the 31 slew and 13 hold endpoints that the trimmed tree left. Setup after
repair at global route again stopped on ``axil_rst_n`` to ``u_both_reset.stage[0]``, the port path
with 236 ps inside the block, which the extracted route then read with positive slack.

Results
-------

The sign-off run inside ``make signoff`` (``build/signoff/full``)::

    PASS  slack        36 of 36 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  routing      6 of 6 items passed, 498 s
    PASS  clocks       16 of 16 items passed, 563 s
    PASS  ir           2 of 2 items passed, 653 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  faults       12 of 12 items passed, 144 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sopris_fse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run on the same database (``build/signoff/release``)::

    SIGNOFF PASS sopris_fse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record run wrote ``runs/signoff.csv`` (``SIGNOFF PASS``, 29 passed, record not applicable in
that run). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9, final
     - Run 10, final (release run)
   * - slack
     - setup +11.4 ps, hold +18.1, +10.9 and +8.2 ps at SS, TT and FF
     - setup +15.4 ps (SS, ``axil_rst_n`` to ``u_both_reset.stage[0]``), hold +24.4, +14.9 and +9.3 ps
       at SS, TT and FF (at FF ``u_bucket.table_data_q[7]`` to ``u_fst.g_entry[3].entry[71]`` SI)
   * - clocks
     - slew 81.4 ps at TT on 4 pins (fail), port skew 36.5 ps
     - slew 36.2 ps at TT, port skew 24.8 ps
   * - routing, drc, lvs
     - pass, 0 router markers
     - pass, 0 router markers after the route and after the ECO round, no DRT-1231, no retry
   * - ir, power
     - 1.49% VDD, 1.27% VSS, 54.3 mW
     - 1.42% VDD (9.97 mV), 1.25% VSS (8.74 mV), 54.2 mW
   * - gatesim, bench, coverage, mutants, faults
     - 24 of 24, 15 of 15, 30 of 30 (20 of 20 in control), 12 of 12
     - 24 of 24, 15 of 15, 99.7% lines and 99.6% branches, 30 of 30 (20 of 20 in control), 12 of 12
   * - cell area, wire, instances
     - 8,116.5 um2, 538,230 um, 54,400
     - 8,130.7 um2, 539,830 um, 54,548
   * - goals
     - 6 of 6
     - 6 of 6, die 37,185 um2

The project's own checks on run 10's final database: the clock tree check passes at every corner as
above, scan shift passes 16 of 16 chains, the four-state reset check 3 of 3, the SLVT check every
checkpoint (0 of 160,905 instances with fill), and the views' read-back passes (22 of 22 abstract
items, every corner and mode loaded). Setup and hold at SS and FF rest on the SRAMs' typical view,
with the 10% SRAM and 5% cell and net derates standing in for the missing corners, and so do the
clock figures where SRAM pins are sinks, power and IR drop. The worst setup and hold paths at SS and
FF are in ``run10_worst_paths.txt`` (``make worst-paths``), and ``layout.png`` is run 10's final GDS.

Notes and what went unchecked
-----------------------------

- After the make run, ``make picture-final`` was started without ``ROUTE_THREADS=10``. A stage's
  stamp holds its command line, so the route stage started again at 8 threads beside the release
  and record runs. It was stopped 30 minutes in, during detailed routing and before it wrote
  ``5_route.odb``. It had rewritten ``5_1_grt.odb``, the global-route reports, the route log and
  ``route_summary.txt``, with the same global-route figures. Those two files were restored from the
  make run's log, and the route stamp was recomputed with the stage script's own digest, which gave
  the hash that the route-spef stamp was built on. The final database, GDS, SPEF and views that the
  sign-off runs read date from 03:26 and 03:27 and were not touched. The picture was then made with
  ``ROUTE_THREADS=10`` and every stage up to date.
- Sign-off notes, not failures: its equivalence with the RTL rests on 20,000 random cycles for 31 of
  30,540 compare points, its DRC deck ran on 80 of the die's 396 windows, and its LVS traced metal to
  the cell pins without device extraction (ASAP7 has no LVS deck), with the SRAMs as black boxes.
- The views read back in shift mode with hold between -22.9 and -50.4 ps, as in runs 7 and 9. OpenSTA
  passes no clock edge through the divider's gate with its test enable held at 1; sign-off times that
  gate and passes shift (``doc/integration.rst``).
- Not run: a top-level use of the abstract and the models.

Repeat build
------------

Run 11 repeated run 10 in a second checkout of commit 914c985 with an empty ``build/`` of its own,
with the same ``make signoff ROUTE_THREADS=10`` (04:44 to 06:46, 2 hours 1 minute). Every database
came out byte for byte as run 10's: ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``
and ``6_final.v``. The SPEF differs only in its date line, and the GDS in 942 bytes, which by their
positions are the time fields of the library and cell header dates. Its stage stamps equal run 10's,
since they hold paths relative to the checkout. Its sign-off run ended in SIGNOFF PASS with the same
figures line as run 10's, and 29 checks passed, because the lock check does not apply outside the
project's own checkout. The clock tree check read the same figures at every corner, and scan shift
(16 of 16) and the four-state reset check (3 of 3) passed.
