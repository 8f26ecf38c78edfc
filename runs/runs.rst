Run records
===========

Every run below used the SS corner (0.63 V, 100 C) with 5% derates and 30 ps of
setup uncertainty, ideal clocks up to placement, and SRAMs with a typical view
only, so every slack here is an estimate. WNS and TNS are in ps against 943 ps.
Area is the placed design area of the level, its macros included.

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
=====================  ===========  ============  =========  ======  ======  ======  ========  =====  ==========

A dash is a figure that the stage does not give yet. The records below say what
each run decided.

.. toctree::

   trial_placement
   strip_placement
   partition_routing
   full_pass
