Run records
===========

Every run below used the SS corner (0.63 V, 100 C) with 5% derates and 30 ps of
setup uncertainty, ideal clocks up to placement, and SRAMs with a typical view
only, so every slack here is an estimate. WNS and TNS are in ps against 943 ps.
Area is the placed design area of the level, its macros included.
The pictures in ``runs/pictures`` are the flow's layout pictures of each stage,
reduced by ``scripts/shrink_picture.py`` (the final ones from R9, a partition's
to 480 pixels wide).

=====================  ===========  ============  =========  ======  ======  ======  ========  =====  ==========
run                    commit       level         stage      WNS     TNS     hold    overflow  DRC    area (um2)
=====================  ===========  ============  =========  ======  ======  ======  ========  =====  ==========
trial, 134 um          c2678c3      cce_slice     placement  +11.1   0       --      --        --     7,297
trial, 134 um          c2678c3      cce_sched     placement  -0.7    -0.7    --      --        --     8,770
trial, 134 um          c2678c3      azulene_cce   floorplan  --      --      --      --        --     --
trial, 660 um die      c2678c3      azulene_cce   placement  +41.1   0       --      --        --     --
strip 4:1              5a3c5cf      cce_slice     placement  +15.9   0       --      --        --     7,328
strip 4:1              5a3c5cf      cce_sched     placement  -0.8    -0.8    --      --        --     9,298
strip 4:1              5a3c5cf      azulene_cce   placement  -13.7   -13.7   --      --        --     80,990
first route, tree      7527844      cce_slice     clock      -159.5  -10219  +1.4    --        --     --
first route            7527844      cce_slice     global     -165.0  -18488  +0.3    0         --     --
first route            7527844      cce_slice     routed     -151.2  -16252  -3.4    0         0      7,580
first route, tree      7527844      cce_sched     clock      -139.7  -59250  -0.0    --        --     --
first route            7527844      cce_sched     global     -142.5  -53005  -1.6    0         --     --
first route            7527844      cce_sched     routed     -132.9  -53025  -6.8    0         0      9,712
full pass              d779f7f      cce_slice     routed     -17.8   -1498   +0.3    0         0      --
full pass              d779f7f      cce_sched     routed     -33.7   -3888   +2.3    0         0      --
full pass              d779f7f      azulene_cce   routed     -7.0    -309    +6.0    0         0      --
closure P4             a43a38b+     cce_slice     routed     -1.7    -2.6    -25.1   1,164     0      --
closure P4             a43a38b+     cce_sched     routed     +8.6    0       -22.3   --        0      --
closure P5             aba35f1+     cce_slice     routed     -15.5   -90     +10.6   2,550     0      --
closure P6             6e74357      cce_slice     routed     +3.1    0       +10.9   21        0      --
closure P6             6e74357      cce_sched     routed     -8.7    -8.7    --      11        0      --
top T6                 1b9b430+     azulene_cce   routed     +35.5   0       +10.2   15        0      --
per-context RTL        0cae1ef+     cce_sched     routed     +11.4   0       +11.2   --        0      --
per-context RTL        0cae1ef+     azulene_cce   routed     +6.1    0       +11.2   16        0      --
last misses L1         502a703+     cce_sched     routed     +10.9   0       +9.6    --        0      --
last misses L3         502a703+     cce_slice     routed     +12.9   0       +7.8    --        0      --
last misses L3         502a703+     cce_sched     routed     +10.9   0       +9.6    --        0      --
last misses L3         502a703+     azulene_cce   routed     +1.1    0       +10.1   1,109     0      --
release R1             fdbae60      cce_slice     routed     +12.9   0       +7.8    --        0      --
release R1             fdbae60      cce_sched     routed     +10.9   0       +9.6    --        0      --
release R1             fdbae60      azulene_cce   routed     +1.1    0       +10.1   --        0      --
release R1, flat       fdbae60      assembled     routed     -7.6    -50.0   +9.3    --        --     --
ECO aim E1             fdbae60+     azulene_cce   routed     +21.0   0       +8.7    --        0      --
ECO aim E1, flat       fdbae60+     assembled     routed     +8.2    0       +2.7    --        --     --
release R2             09ff85d      cce_slice     routed     +12.9   0       +7.8    --        0      --
release R2             09ff85d      cce_sched     routed     +10.9   0       +9.6    --        0      --
release R2             09ff85d      azulene_cce   routed     +21.0   0       +8.7    --        0      --
release R2, flat       09ff85d      assembled     routed     +8.2    0       +2.7    --        --     --
layers C1              1ebb8cf      azulene_cce   routed     +17.2   0       +7.9    45        0      --
layers C1, flat        1ebb8cf      assembled     routed     +8.2    0       +7.9    --        --     --
clock pin C2           1ebb8cf+     azulene_cce   routed     +14.4   0       +9.7    12        0      --
clock pin C2, flat     1ebb8cf+     assembled     routed     +8.2    0       +8.0    --        --     --
release R3             ce802ad      cce_slice     routed     +12.9   0       +7.8    --        0      --
release R3             ce802ad      cce_sched     routed     +10.9   0       +9.6    --        0      --
release R3             ce802ad      azulene_cce   routed     +17.2   0       +7.9    45        0      --
release R3, flat       ce802ad      assembled     routed     +8.2    0       +7.9    --        --     --
clock pin C3           9e03700      azulene_cce   routed     +14.5   0       +9.7    --        0      --
disable F1             bdd1a02      cce_sched     routed     +9.6    0       +9.6    --        0      --
disable F1             bdd1a02      azulene_cce   routed     +7.8    0       +9.1    --        0      --
disable F1, flat       bdd1a02      assembled     routed     +9.0    0       +9.1    --        --     --
port nets F4           7b98321      cce_sched     routed     +12.4   0       +9.7    --        0      --
port nets F4           7b98321      azulene_cce   routed     +12.8   0       +3.3    --        0      --
port nets F4, flat     7b98321      assembled     routed     +10.9   0       -2.4    --        --     --
hold margin F5         dbce283      azulene_cce   routed     +12.2   0       +11.2   --        39     --
hold margin F5, flat   dbce283      assembled     routed     +10.9   0       +4.9    --        --     --
strap offset F6        3635dac      azulene_cce   routed     --      --      --      10        0      --
strap offset F6, flat  3635dac      assembled     routed     -1.6    -1.6    +1.6    --        --     --
setup aim F7           d64aa28      azulene_cce   routed     +29.8   0       +14.1   10        0      --
setup aim F7, flat     d64aa28      assembled     routed     +10.9   0       +1.7    --        --     --
release R4             7cf97cc      cce_slice     routed     +12.9   0       +7.8    --        0      --
release R4             7cf97cc      cce_sched     routed     +12.4   0       +9.7    --        0      --
release R4             7cf97cc      azulene_cce   routed     +29.8   0       +14.1   10        0      --
release R4, flat       7cf97cc      assembled     routed     +10.9   0       +1.7    --        --     --
trunk K1               8795a77+     azulene_cce   tree       -122.6  --      -65.6   --        --     --
trunk K2               8795a77+     azulene_cce   tree       -39.5   --      +4.7    --        --     --
trunk K3               8795a77+     azulene_cce   tree       +0.1    0       +4.3    --        --     --
hold in ECO H1         8795a77+     azulene_cce   routed     +32.9   0       +7.8    --        0      --
trunk K4               8795a77+     azulene_cce   routed     +8.6    0       +9.6    --        0      --
trunk K5               8795a77+     azulene_cce   routed     +32.0   0       +6.0    --        0      --
trunk K6               8795a77+     azulene_cce   routed     -28.7   -82.7   -20.3   --        0      --
trunk K7               8795a77+     azulene_cce   routed     +47.9   0       +2.2    --        0      --
trunk K7, flat         8795a77+     assembled     routed     +10.9   0       +2.2    --        --     --
hold margin K9         8795a77+     azulene_cce   routed     --      --      +6.6    --        0      --
hold margin K9, flat   8795a77+     assembled     routed     +10.9   0       +6.9    --        --     --
gates P1               8795a77+     cce_slice     routed     +5.9    0       +8.0    --        0      7,875
gates P1               8795a77+     cce_sched     routed     +12.3   0       +11.0   --        0      10,744
P1 partitions K10,     8795a77+     assembled     routed     +11.7   0       -0.2    --        --     --
flat
limit 30% K11          8795a77+     azulene_cce   routed     +18.8   0       +2.2    --        0      --
setup aim 15 K12       8795a77+     azulene_cce   routed     +6.8    0       +8.9    --        0      --
setup aim 15 K12,      8795a77+     assembled     routed     +6.5    0       +8.0    --        --     --
flat
repair again K13       9b1b0b1      azulene_cce   routed     +22.7   0       +10.5   --        0      83,275
repair again K13,      9b1b0b1      assembled     routed     +2.2    0       +8.0    --        --     --
flat
hold margin 5 K14      9b1b0b1+     azulene_cce   routed     +20.8   0       +8.8    --        0      --
release R5             f8c3e6f      cce_slice     routed     +5.9    0       +8.0    --        0      7,875
release R5             f8c3e6f      cce_sched     routed     +12.3   0       +11.0   --        0      10,744
release R5             f8c3e6f      azulene_cce   routed     +22.7   0       +10.5   --        0      83,275
release R5, flat       f8c3e6f      assembled     routed     +2.2    0       +8.0    --        --     --
repairs R7             2e635e5      cce_slice     routed     +5.9    0       +8.0    --        0      7,875
repairs R7             2e635e5      cce_sched     routed     +16.1   0       +10.4   --        0      10,710
repairs R7             2e635e5      azulene_cce   routed     +20.3   0       +5.6    --        --     83,574
release R9             8e24be1      cce_slice     routed     +5.9    0       +8.0    --        0      7,875
release R9             8e24be1      cce_sched     routed     +12.1   0       +9.4    --        0      10,575
release R9             8e24be1      azulene_cce   routed     +23.5   0       +4.7    --        0      83,968
release R9, flat       8e24be1      assembled     routed     +11.3   0       +6.7    --        --     --
=====================  ===========  ============  =========  ======  ======  ======  ========  =====  ==========

A dash is a figure that the stage does not give yet. From the closure runs on,
routed slacks are the sign-off command's (``--only slack``) where it was run,
and the flow's otherwise (T6); a hold miss of P4 was in shift mode, whose
constraints still had a zero minimum input delay; overflow is the global router's count of gcell
edges over their adjusted capacity, each with free tracks left. Rows marked
``flat`` give the flat timing of the assembled design, setup at SS and hold at
FF, from the partitions' and the top's sign-off outputs. A ``+`` after a
commit marks a run of that commit with the change its record names, uncommitted
at the time. The DRC count of F5 is the sign-off command's routing check (39
spacings between the grid and the host pins' vias), where the router reported
none. The records below say what each run decided. The rows from K1 on are
those of release 1.3; the area of its trials is given where the trial's
database was kept, and each later trial rebuilt the top over the one before. R7 and R9 are those of
release 1.4. R7's top failed sign-off's port buffer check and was stopped before
its DRC ended, so its row gives the flow's own timing.

.. toctree::

   trial_placement
   strip_placement
   partition_routing
   full_pass
   closure
   function
   release_1_2
   release_1_3
   release_1_4
