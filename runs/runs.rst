..
   ==== ======= ================== =========== ======== ===== ======== ==== ========== ======================
   Run  Commit  Stage reached      WNS (ns)    TNS (ns) Hold  Overflow DRC  Area (mm2) Record
   ==== ======= ================== =========== ======== ===== ======== ==== ========== ======================
   01   03526b6 synthesis          -1.32 est   --       --    --       --   0.874      01_first_synthesis.rst
   02   03526b6 global placement   --          --       --    --       --   1.136      02_first_placement.rst
   03   3fdb560 synthesis          +1.30 grant --       --    --       --   0.873      03_advance_loop.rst
   04   da87610 GDS, sign-off      0.315       0        0.064 0        0    1.201      04_first_signoff.rst
   05   4225d44 GDS, sign-off      0.619       0        0.053 0        0    1.210      05_final_signoff.rst
   06   d0ff260 GDS, ECO, sign-off 0.136       0        0.102 0        0    1.236      06_second_review.rst
   07   a9da6bb ECO room, stage    0.504       0        0.134 0        0    --         07_eco_room.rst
   08   0bfa22c GDS, ECO, sign-off 0.471       0        0.099 0        0    1.219      08_base_closure.rst
   09   52e3ec1 ECO rev., sign-off 0.463       0        0.099 0        0    1.219      09_eco_revision.rst
   10a  ce60b78 fresh clone, both  0.463       0        0.099 0        0    1.219      10_release.rst
   10b  6f57fcf fresh clone, both  0.463       0        0.099 0        0    1.219      10_release.rst
   11   5627552 spares, sign-off   0.342       0        0.086 0        0    1.241      11_spare_base.rst
   12   6810f15 metal-only ECO     0.330       0        0.086 0        0    1.241      12_metal_eco.rst
   13   c14a890 bench, both revs  --          --       --    --       --   --         13_bench_time.rst
   14   c14a890 fresh clone, both  0.320       0        0.086 0        0    1.241      14_release.rst
   15   c14a890 power, release 1.1 --          --       --    --       --   --         15_power_analysis.rst
   16   9068056 power trials, GDS  0.384       0        0.094 0        --   --         16_power_trials.rst
   17   3892f65 RTL gates, GDS     0.366       0        0.101 0        --   --         17_register_gates.rst
   18   3fbe511 paths, 1.0 to 1.2  see record  --       --    --       --   --         18_worst_paths.rst
   19   03c2126 fresh clone, both  0.169       0        0.078 0        0    1.239      19_release.rst
   20   c9bda3f held inputs, both  0.123       0        0.093 0        0    1.248      20_write_buffers.rst
   21   72eba5f fresh clone, both  0.123       0        0.093 0        0    1.248      21_release.rst
   22   ee5e76c fresh clone, both  0.012       0        0.099 0        0    1.246      22_mends.rst
   23   6227716 RTL checks, both   run 22's    --       --    --       --   1.246      23_test_mode.rst
   ==== ======= ================== =========== ======== ===== ======== ==== ========== ======================
