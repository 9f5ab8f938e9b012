Top run 22: the overflow read at its cause, the partition's tree, and the hold cells at global route
====================================================================================================

Release 1.2 (commit ae85e1a, run 21's layout) misses four targets of its job:
the global route overflow after the tree (8,558 tracks against none), the
registers' mean clock insertion (402.1 ps against 381 ps), the cell count
(61,109 against 45,000) and the hold and delay cells (7,209, down 44%, against
half of release 1.1's 12,798). This record reads the overflow on run 21's
global route, and judges one more fix for the overflow, the insertion and the
hold cells, each in a build folder of its own, from run 21's synthesized
netlist, partition views and stages. The constraints and the global router's
capacity adjustments are release 1.1's throughout. None of the trials is
adopted; release 1.2 stays ae85e1a. The trials ran from 23:59 UTC on
2026-12-22 beside the top's release run of ae85e1a, in other build folders.

Where the overflow is, and what crowds it
-----------------------------------------

Read by ``make route-reading-top`` (``scripts/route_reading.tcl`` dumps the
stage's instances, nets and gcell grid; ``scripts/route_reading.py`` reads
them with the router's last congestion report of the stage,
``congestion_post_recover_power.rpt``) on run 21's global route after the
tree's repair. The report's overflowing gcells sum to 6,401 tracks; the
router's own total, the job's figure, is 8,558.

- The overflow is horizontal (5,901 of 6,401) and in the spine (5,914; y
  below 57 um), over the spine's whole height. Its worst 20 um windows are
  x = 360 to 380 um (1,686), 380 to 400 (1,114), 620 to 640 (1,014), 340 to
  360 (711) and 640 to 660 (636): the two ends of the load/store field
  (x = 303 to 667 um).
- In the spine at x = 320 to 420 um the grid holds the horizontal layers at
  97% (M2), 96% (M4) and 98% (M6) of their tracks, and the vertical ones at
  59% (M3), 53% (M5) and 58% (M7). M6 above the partitions, the only
  horizontal layer that their abstracts leave open, is used 80 to 90% within
  30 um of the spine and 27 to 40% from 40 um up.
- Along the strip, the horizontal use of the spine rises from 53% at
  x = 180 um to 100% at 360 to 400 um, stays at 87 to 93% across the field,
  and peaks again at 98% at 620 to 640 um.
- Of the net crossings in the overflowing gcells at x = 330 to 410 um, 67%
  (42,234 of 62,973) are nets that touch a repair's repeater and span 30 to
  100 um: segments of long nets that the repairs have split. Traced back
  through repeaters, the 5,986 nets there start most often at registers
  (2,863), at the partitions' ``rsp_data`` (933; each bit goes to the four
  ports' multiplexers at its byte's place in the field, which stands byte by
  byte from x = 303 um) and at the ports' store data (``req0_wdata`` to
  ``req2_wdata``, 246, and more below the ten most common). These are the
  crossbars of the architecture: the pins of 2,678 nets lie on both sides of
  x = 370 um, and of 2,284 on both sides of x = 630 um.
- The gcell columns of the M5 straps (every 10.8 um, about a tenth of the
  columns) hold 35% of the horizontal overflow (2,090 of 5,901), but their
  overflowing gcells have about the capacity of the others (21.8 against 22.3
  tracks on average), so the straps' via stacks are not the main cause.
- The spine's cells stand between x = 200 and 720 um at 20 to 39% of the
  area; west of 200 um and east of 720 um it holds little more than
  repeaters (under 10%).

The horizontal demand of the spine at the field's ends is about its
capacity, and it is set by the crossbar wires that cross there; the free
tracks are M6 above the partitions, which the router reaches only by a detour
up and back that it does not take for wires held in the spine by repeaters
every 30 to 100 um.

Trials
------

Each trial is judged first at global route after the tree's repair (the
figure of the job's target), and routed in detail where that looked better.

=====  ==============================================================  ===============================================================
Trial  Change                                                          Result
=====  ==============================================================  ===============================================================
7      M6 and M7 for the nets that span 150 um or more across the      Stopped in global placement: chosen at the first placement,
       two crowded windows, chosen at the first placement              before the cells have spread, the rule takes 6,301 nets, twice
                                                                       trial 1's 3,204, whose detailed route did not close. Not run
                                                                       further.
8      the spine's M2 rails left out (the rails join the M5 straps     M2 capacity in the router's count 1,291,328 to 1,512,932, but
       from M1)                                                        the overflow after the tree rose to 9,532 (M2 5,138, M4 2,066,
                                                                       M6 2,271): the router moved wires from M4 onto the new M2
                                                                       tracks, and the field's ends stayed full. Stopped after the
                                                                       global route.
9      global placement swells crowded cells harder (inflation         Overflow after the tree 2,105 (M2 890, M4 839, M6 303), still
       coefficient 4 and largest ratio 5, against 2 and 3)             at the field's west end (worst window x = 400 to 420 um); the
                                                                       detailed route clean; flow setup
                                                                       +18.0 ps at SS, hold +7.3 ps at FF; registers' mean 390.9 ps,
                                                                       skew 39.4 ps. But 66,338 cells (+5,229): the global route's
                                                                       hold repair added 8,373 buffers against 4,508, and the hold and
                                                                       delay cells came to 10,988. Not adopted.
10     the partition's tree from BUFx16f and BUFx24 SLVT cells, leaf   Partition routed clean: mean insertion 146.8 ps at SS against
       clusters of up to 64 sinks over 80 um, and its 38 clock gates   169.8 ps, four levels against six, skew 16.9 ps; flow setup
       SLVT ICGx4, as at the top                                       +45.3 ps, hold +9.3 ps at FF; slow view 144.1 ps.
11     the top from run 21's placement and tree stage settings on      Registers' mean 377.2 ps, skew 48.4 ps (over 47.6), 61,334
       trial 10's partition views                                      cells, 7,237 hold and delay cells, overflow 8,444, flow setup
                                                                       +41.0 ps, hold +3.7 ps at FF.
12     the tree builder's settings changed on run 21's placement: a    Registers' mean at the tree stage 411.2 ps with the BUFx24 root
       BUFx24 root with BUFx16f and BUFx24 and leaf clusters of 40     (run 21's views; 404.6 ps with the flow's settings); on trial
       over 60 um; then on trial 11's views no BUFx8; no BUFx8 and     11's views 402.9 ps (no BUFx8) and 443.4 ps (60 um) against
       60 um between cells; a skew limit of 30 ps                      389.0 ps; with a 30 ps limit 394.8 ps and 29.7 ps there, but
                                                                       424.6 ps and 41.8 ps once routed.
13     trial 10's partition views, the whole top flow                  Registers' mean 401.0 ps, skew 40.4 ps: trial 11's gain does
                                                                       not hold on a new placement. Overflow after the tree 16,753;
                                                                       detailed route clean; 63,480 cells; flow setup +40.3 ps, hold
                                                                       +1.7 ps at FF.
14     trial 13 with the clock on M6 and M7 (set at the floorplan)     Registers' mean 375.4 ps at the tree stage, 388.5 ps routed,
                                                                       skew 61.1 ps; overflow 19,533; 63,512 cells.
15     trial 13 with the swelling of trial 9                           Overflow 2,656; 65,011 cells; registers' mean 394.0 ps, skew
                                                                       56.0 ps; flow hold -0.9 ps at FF.
16     run 21's tree stage, with the HB delay cells free for the       The global route's repair added 4,094 hold buffers against
       global route's hold repair                                      4,508; hold and delay cells 6,781 against 7,209 (hold cell area
                                                                       491 against 612 um2), still over half of release 1.1's (6,399).
                                                                       But the same repair added 4,434 setup cells, and the top came
                                                                       to 63,723 cells (+2,614). Registers' mean 404.2 ps, skew 46.9
                                                                       ps; flow setup +27.0 ps, hold +6.5 ps at FF. Not adopted.
=====  ==============================================================  ===============================================================

Trials 8 and 9 are this job's second and third attempts at the overflow after
trial 1 (trial 7 stopped before it gave a figure); trials 10 to 14 its third and fourth at the insertion after the SLVT
tree (adopted) and trial 4's own H-tree; trial 16 its third at the hold cells
after the routed repair's margin (adopted) and trial 6.

What limits each target
-----------------------

Overflow. The one change that acted on it, harder swelling in placement
(trials 9 and 15), took it from 8,558 to 2,105 and 2,656 tracks, and paid for
it with 4,000 to 5,200 more cells, most of them hold buffers of the global
route's repair on the spread placement. The rest of the figure is the
crossbars' wires across the field's ends (above): a spine of 57 um carries
about as many horizontal tracks as they need there. Without the swelling the
figure moves by thousands of tracks with the placement alone (run 21 8,558,
trial 11 8,444, trial 13 16,753, trial 14 19,533), and the detailed route was
clean in every trial routed.

Insertion. Trial 10 shortens the partition's own tree by 23 ps, and on run
21's placement the top's registers followed it (trial 11, 377.2 ps); on a new
placement they did not (trial 13, 401.0 ps). The tree builder balances the
top's registers against the partitions' clk pins, and reaches the far
partitions 240 to 291 ps after the clk pin in the trials routed here (267 ps
on run 21, through eight cells after the pin's buffer); no setting of the builder tried here (trial 12) made that path
shorter, and an own trunk was slower once routed (trial 4).

Hold cells and cells. Of run 21's 7,209 hold and delay cells, 4,811 pad the
inputs, whose minimum delay is 0 ps against the registers' mean clock
arrival: each input needs some 30 to 50 ps at FF behind its port buffer, and
the own pads are held to what the input's setup slack at SS allows. The
global route's repair is the stage that adds most hold cells (4,508 on run
21), from BUFx2 and BUFx4 cells, since the platform's list of cells not to
use bars the HB delay cells there. Freeing them for that stage (trial 16)
saved 428 hold cells and a fifth of their area, not the 810 that the target
needs, and the same repair then added setup cells. Every change that moved
the placement (trials 9, 13 to 15) also moved the hold cells by thousands.
The cell count stays set by the setup repeaters on the crossbars' long wires
(15,225 on run 21), which trials 2 and 3 of run 21 could not do without, and
by the hold cells.

Not done: the crossbars' structure (an RTL change, outside this job), a taller
spine (the outline is fixed), and layer rules for the long nets that lead the
global router above the partitions without holding the pins' own nets there
(trial 1 showed that a rule on whole nets leaves them on the spine's M6).
