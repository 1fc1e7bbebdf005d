.. A copy of build/views/MANIFEST.rst of run 20, written by scripts/views_manifest.sh (make views RUN=20); do not edit.

Hand-off views of lismore-mfi
=============================

The views of run 20, from commit 9b9b3dac46d2c2701b985c04b15cf7a358db8336.
The working tree was not clean when this manifest was written.
It had uncommitted changes in runs/scan_chain_map.txt, runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
     - Bytes
     - SHA-256
   * - mfi_part.gds
     - layout of the partition alone
     - build/mfi_part/final.gds
     - 27463868
     - 3c8304b17e8fc142793b8ffeceb5b68432b3c00a1b075fd44532b949d5039cdb
   * - mfi_part.lef
     - abstract
     - build/mfi_part/abstract.lef
     - 43149
     - 0e95d6f1c98d527da5a3ccbf466cfaf5a4e73ed4c85bc4326232c727f3614824
   * - mfi_part.v
     - netlist after routing
     - build/mfi_part/final.v
     - 2712070
     - 759023d6663ede77da59cb8b7a9eb1c9dfdd69e365fb01f14c23497091da4a6e
   * - mfi_part_slow.lib
     - timing model, slow corner, 1.08 V and 125 C
     - build/mfi_part/mfi_part_slow.lib
     - 158782
     - 36fce80d78c52c67abe24e6d79712e1d8f02930132e195db83d33e887268543f
   * - mfi_part_slow.spef
     - parasitics, slow corner
     - build/signoff/mfi_part/parasitics/slow_1p08V_125C.spef
     - 22450233
     - f08acb3bec91132de2d2ec5600634f065dfac167af645f04de260477db2cc94a
   * - mfi_part_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_part/mfi_part_typical.lib
     - 158782
     - 26e2619d57813d6d9d59b73cc8a4b3963761d525b9c04edd236a64595f180d58
   * - mfi_part_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_part/parasitics/typ_1p20V_25C.spef
     - 22450230
     - 87bbdc4b5c93879014e8d894ce7a8bd0f523eb392939330c301691ccef824fc4
   * - mfi_part_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_part/mfi_part_fast.lib
     - 158787
     - 8c4a0af4ed2d11ee237dceb3e3c09e1f385824c94de31a741e67fa68cad5a88b
   * - mfi_part_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_part/parasitics/fast_1p32V_m40C.spef
     - 22450233
     - 6a28e3d02a826a022d7be48dcb08bbcd8e8366dbf17b980ac5c82fd68fce2023
   * - mfi_part_func_slow.sdc
     - constraints, mode func, slow corner
     - build/views_sdc/mfi_part_func_slow.sdc
     - 3417
     - dfaafb1ec0dd24abcd6574abac6df68e19dd9906d5ce6761beee51d57abb0cc0
   * - mfi_part_func_typical.sdc
     - constraints, mode func, typical corner
     - build/views_sdc/mfi_part_func_typical.sdc
     - 3426
     - a9fb8977ced58415d709509f50ed7d5cc31364539dc3eb4e1f983325dec7d983
   * - mfi_part_func_fast.sdc
     - constraints, mode func, fast corner
     - build/views_sdc/mfi_part_func_fast.sdc
     - 3425
     - 0fa56d69c49ced222d0cd926f7f3d21feaa40cec34282c21107b3447924feff8
   * - mfi_part_shift_slow.sdc
     - constraints, mode shift, slow corner
     - build/views_sdc/mfi_part_shift_slow.sdc
     - 3464
     - 30665c5935fe914e70dad2d10fe17e60a0b344d6b654266e66fbf20c30baeb88
   * - mfi_part_shift_typical.sdc
     - constraints, mode shift, typical corner
     - build/views_sdc/mfi_part_shift_typical.sdc
     - 3473
     - bc623ef6bba5164cc44fb326764e9f2d2b873044054fd7365a3bcec5583d69f3
   * - mfi_part_shift_fast.sdc
     - constraints, mode shift, fast corner
     - build/views_sdc/mfi_part_shift_fast.sdc
     - 3472
     - 66826b39e5b425fa93ceb1b60e3e3fa1765174f5b3631d43ec8c20dea58fdf04
   * - mfi_part_mbist_slow.sdc
     - constraints, mode mbist, slow corner
     - build/views_sdc/mfi_part_mbist_slow.sdc
     - 3739
     - 1024da19bbc2917f3b6eb264356acab662027e42b0e2070d2f43374a91d90d9c
   * - mfi_part_mbist_typical.sdc
     - constraints, mode mbist, typical corner
     - build/views_sdc/mfi_part_mbist_typical.sdc
     - 3748
     - d53ce1cf27b94b494bdf67a7bfddd1aa143289b89662097f729e7b3d0ccba089
   * - mfi_part_mbist_fast.sdc
     - constraints, mode mbist, fast corner
     - build/views_sdc/mfi_part_mbist_fast.sdc
     - 3747
     - 77d87e9d1ef22273694b75f643133df48b4b7b2a3790de302173b98b501643c6
   * - mfi_top.gds
     - layout, with the four partitions and all macros merged
     - build/mfi_top/final.gds
     - 39852386
     - ea61967b82f1bcc5bd15f38ee0bd1bd4feceafa96a3318f905e75140487bb6eb
   * - mfi_top.lef
     - abstract
     - build/mfi_top/abstract.lef
     - 38801
     - cedd3d2c324e6571264e4c0a9eb433060fb5d599d7344a591d3a3658d785e101
   * - mfi_top.v
     - netlist after routing
     - build/mfi_top/final.v
     - 976621
     - 65fa177b2f6e1bfa02c021089ab2c7717dc0becbe11881a7a3a5c927aa7b02b3
   * - mfi_top_slow.lib
     - timing model, slow corner, 1.08 V and 125 C
     - build/mfi_top/mfi_top_slow.lib
     - 167831
     - df98f5060fdb9a39c42593f618c48a8ca9f9e0507184b929420c228f93f0b8b8
   * - mfi_top_slow.spef
     - parasitics, slow corner
     - build/signoff/mfi_top/parasitics/slow_1p08V_125C.spef
     - 9921259
     - 9553f6262c5d4b100b1ea72e2bb1e664ec2f496bb92e4957a896f4aae5dac91e
   * - mfi_top_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_top/mfi_top_typical.lib
     - 167834
     - fe6e1e47a4a8fb5e804c7ad7f57dc5ddc6da51103657aec335537afbe4feef16
   * - mfi_top_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_top/parasitics/typ_1p20V_25C.spef
     - 9921256
     - da51b2ec0bb7380cac7947f458c480052c2eea0ce5d2d7c3299c274c39e677bf
   * - mfi_top_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_top/mfi_top_fast.lib
     - 167832
     - 78e42113c8ed25498c592f0ddf5bdce8e69cc514b1486be78e0c283f27467b44
   * - mfi_top_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_top/parasitics/fast_1p32V_m40C.spef
     - 9921259
     - a7b6640b541c3259ea7849db488fec8e5ac210bcb09d0b7b822aece184b26fcb
   * - mfi_top_func_slow.sdc
     - constraints, mode func, slow corner
     - build/views_sdc/mfi_top_func_slow.sdc
     - 6610
     - 8f8b53f1491a8de8d7be6c4b267c31a38d84e49a5aaef717e1d37af944e09d25
   * - mfi_top_func_typical.sdc
     - constraints, mode func, typical corner
     - build/views_sdc/mfi_top_func_typical.sdc
     - 6616
     - 4ca9c59b19736b92118bce32c4ecc06cb7530eddd5d4491311c772554087cde9
   * - mfi_top_func_fast.sdc
     - constraints, mode func, fast corner
     - build/views_sdc/mfi_top_func_fast.sdc
     - 6609
     - 569d1cc3accc1e54b9f50367aa1d70a5dc48dabe09d92061ff1281f8536404bd
   * - mfi_top_shift_slow.sdc
     - constraints, mode shift, slow corner
     - build/views_sdc/mfi_top_shift_slow.sdc
     - 5688
     - 244566d36dace19e9135cb68ea9c897433b9f96bafeb7c1950933ee33663e712
   * - mfi_top_shift_typical.sdc
     - constraints, mode shift, typical corner
     - build/views_sdc/mfi_top_shift_typical.sdc
     - 5694
     - f29ea8debd9bf2d46105d4c1f8b28627cef90188291a27f2511e6fb53dcf27d6
   * - mfi_top_shift_fast.sdc
     - constraints, mode shift, fast corner
     - build/views_sdc/mfi_top_shift_fast.sdc
     - 5687
     - 707ab0a035dd4ea27537c9ff111b130ce6ffa35aa6c94cda0e9d9f688b4e2e92
   * - mfi_top_mbist_slow.sdc
     - constraints, mode mbist, slow corner
     - build/views_sdc/mfi_top_mbist_slow.sdc
     - 6885
     - 4b8447bd0e5367993829c719c8a24e90a6c560d0c475e2a4adcd3a804c8ee56a
   * - mfi_top_mbist_typical.sdc
     - constraints, mode mbist, typical corner
     - build/views_sdc/mfi_top_mbist_typical.sdc
     - 6891
     - a20697a2cf2bd20558219cba1bdd33b455fd52cf13598a2adf2a686629afc6f5
   * - mfi_top_mbist_fast.sdc
     - constraints, mode mbist, fast corner
     - build/views_sdc/mfi_top_mbist_fast.sdc
     - 6884
     - d37ba52ec52b67d1e24619c24c72f48d9a5a93d7a0e3e6fa895ed53f992aba3f
   * - scan_chain_map.txt
     - scan chains at the pins of mfi_top, in shift order
     - runs/scan_chain_map.txt
     - 438180
     - e35ce4886c5a53fee2be8b4d9d198904a1734c6969eff833819591b7339fa056
