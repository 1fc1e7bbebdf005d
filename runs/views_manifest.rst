.. A copy of build/views/MANIFEST.rst of run 23, written by scripts/views_manifest.sh (make views RUN=23 on a clean checkout of commit ef3d43d); do not edit.

Hand-off views of lismore-mfi
=============================

The views of run 23, from commit ef3d43d1c1a31416b70e261518593cea464d1ef2.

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
     - 27463848
     - f92eb46034acb7be52971dda6a9ff0b1add49777ef562f18d4fbd72217af4439
   * - mfi_part.lef
     - abstract
     - build/mfi_part/abstract.lef
     - 43149
     - 0e95d6f1c98d527da5a3ccbf466cfaf5a4e73ed4c85bc4326232c727f3614824
   * - mfi_part.v
     - netlist after routing
     - build/mfi_part/final.v
     - 2712472
     - a8f2d52e7d7dc11310031300a243b7a4bce0ed24e7bb90bc0a220d8adf2966a5
   * - mfi_part_slow.lib
     - timing model, slow corner, 1.08 V and 125 C
     - build/mfi_part/mfi_part_slow.lib
     - 158782
     - e544b86de71644ada1ebe5b61d42974947c41c671246a5fddb8d2e94b867036f
   * - mfi_part_slow.spef
     - parasitics, slow corner
     - build/signoff/mfi_part/parasitics/slow_1p08V_125C.spef
     - 22449017
     - 2d40d3e83605fa3408fbc1f8651d4427f06d84c61af93d51751db203b2009cbc
   * - mfi_part_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_part/mfi_part_typical.lib
     - 158782
     - 691cff8b76e101e4be053cec19b6280d6ec3453e02717c1e05d33c30bbd207e1
   * - mfi_part_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_part/parasitics/typ_1p20V_25C.spef
     - 22449014
     - d5f0f4b71b19216413fc0baa648de715aa9a12fc6c9cab7926977d9369c101dd
   * - mfi_part_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_part/mfi_part_fast.lib
     - 158787
     - 2478b80c6e756c3764d909542e8b81e0a65b012437c8a8ef68c517475b69c73b
   * - mfi_part_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_part/parasitics/fast_1p32V_m40C.spef
     - 22449017
     - 997323f66125150a2cd74036a8d92f436582e56c8c2a0199cb7c644770478834
   * - mfi_part_func_slow.sdc
     - constraints, mode func, slow corner
     - build/views_sdc/mfi_part_func_slow.sdc
     - 3417
     - faaef06dab56b4d1b26e2a3c8558b1c38d9f6e089ec21eebe3807e9f9dd095ca
   * - mfi_part_func_typical.sdc
     - constraints, mode func, typical corner
     - build/views_sdc/mfi_part_func_typical.sdc
     - 3426
     - f5f3c397b0666c4b96259f405cc4331c578ce2d72d1d81a68eff1b9273f32b88
   * - mfi_part_func_fast.sdc
     - constraints, mode func, fast corner
     - build/views_sdc/mfi_part_func_fast.sdc
     - 3425
     - 5e2bee8f42b8b9d1e6c3a7f3a27168a8db192ba7d0d093be12790eafc990e822
   * - mfi_part_shift_slow.sdc
     - constraints, mode shift, slow corner
     - build/views_sdc/mfi_part_shift_slow.sdc
     - 3464
     - 1fc7f902baf3b107b80fe2adedf2fbe9efc94be2c370e917fa79b2ec40ed2843
   * - mfi_part_shift_typical.sdc
     - constraints, mode shift, typical corner
     - build/views_sdc/mfi_part_shift_typical.sdc
     - 3473
     - 97f22395af55682a1d146a87089fe803e2d19d001541da7b96860a06eb825934
   * - mfi_part_shift_fast.sdc
     - constraints, mode shift, fast corner
     - build/views_sdc/mfi_part_shift_fast.sdc
     - 3472
     - f1af3b9966eb402470b8d6a9a29d9b1af10b03e5066d8db7560851ba64b8eeba
   * - mfi_part_capture_slow.sdc
     - constraints, mode capture, slow corner
     - build/views_sdc/mfi_part_capture_slow.sdc
     - 3374
     - b950e5691053f152a3da7dc1fee4a302a1d987b1e4ac23e42949c2c5b807bdae
   * - mfi_part_capture_typical.sdc
     - constraints, mode capture, typical corner
     - build/views_sdc/mfi_part_capture_typical.sdc
     - 3383
     - 64d093fb946ae6a59ee774f7143f42a5eb128311fd5ac9a37d18e93bebba543f
   * - mfi_part_capture_fast.sdc
     - constraints, mode capture, fast corner
     - build/views_sdc/mfi_part_capture_fast.sdc
     - 3382
     - 2f1ae453c700be99496e0b4a78d7e0322a7ef373da11e014b40c6cfe9e4164f5
   * - mfi_part_mbist_slow.sdc
     - constraints, mode mbist, slow corner
     - build/views_sdc/mfi_part_mbist_slow.sdc
     - 3739
     - 3c9fa030cdff5dac894a8d40a522465fc024ac6343fd83134940b3879a3b40aa
   * - mfi_part_mbist_typical.sdc
     - constraints, mode mbist, typical corner
     - build/views_sdc/mfi_part_mbist_typical.sdc
     - 3748
     - 2406a3a4fcf84dfc0a7707eb7309e59d39f0a8a5dc924755e9d4d068c8575d0c
   * - mfi_part_mbist_fast.sdc
     - constraints, mode mbist, fast corner
     - build/views_sdc/mfi_part_mbist_fast.sdc
     - 3747
     - 7ef759e5b358c871a11403a81335183e9752cb7e4ca5bf6fae0224462aab28dd
   * - mfi_top.gds
     - layout, with the four partitions and all macros merged
     - build/mfi_top/final.gds
     - 39964280
     - 66aa9e7ab40443926d23929308da2c4eedaa5582c354d7482d37f485638b0995
   * - mfi_top.lef
     - abstract
     - build/mfi_top/abstract.lef
     - 38801
     - cedd3d2c324e6571264e4c0a9eb433060fb5d599d7344a591d3a3658d785e101
   * - mfi_top.v
     - netlist after routing
     - build/mfi_top/final.v
     - 993690
     - 6a7ef72fa0c812596b931df54a464b5f7a94099b8b3bd22d681290748f65d513
   * - mfi_top_slow.lib
     - timing model, slow corner, 1.08 V and 125 C
     - build/mfi_top/mfi_top_slow.lib
     - 167829
     - 2fbd12722b0407c2b2d2a700202c0910ed408031ee02e6600aaf92c3330a164b
   * - mfi_top_slow.spef
     - parasitics, slow corner
     - build/signoff/mfi_top/parasitics/slow_1p08V_125C.spef
     - 9984538
     - e2c52235e7618d148c70b77392cdb9105581d5899f4a5e18031d14ac824bb70b
   * - mfi_top_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_top/mfi_top_typical.lib
     - 167833
     - 74d4c38dc15d2fa67c5cff8d7e00036fc8f3e698ead723290564889ca8542e46
   * - mfi_top_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_top/parasitics/typ_1p20V_25C.spef
     - 9984535
     - 5697082af7b89685a7d8f48c5220b2fa5fd0daf899d2c5a547440427731b6c5c
   * - mfi_top_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_top/mfi_top_fast.lib
     - 167831
     - f089b3356308e024ad1e7a3b6c6206a5bdee0c2903d23b8a7b0937a939611ba6
   * - mfi_top_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_top/parasitics/fast_1p32V_m40C.spef
     - 9984538
     - 43f1a5f57a81acca3311f89808da60d2a54b585e16fa8b57e511af7be1a6935c
   * - mfi_top_func_slow.sdc
     - constraints, mode func, slow corner
     - build/views_sdc/mfi_top_func_slow.sdc
     - 6804
     - b6b1f6059060ba3a4b02957819da301ebf66e9eecac467c6ccb9989fd0f316a6
   * - mfi_top_func_typical.sdc
     - constraints, mode func, typical corner
     - build/views_sdc/mfi_top_func_typical.sdc
     - 6811
     - 0ac43c0c87e459c92577f290774edb99a7fdced023507434dc7d9097881f6b90
   * - mfi_top_func_fast.sdc
     - constraints, mode func, fast corner
     - build/views_sdc/mfi_top_func_fast.sdc
     - 6801
     - a0e87c7e9e0db580930f2fe4be31437c202443fab382bfb70efd0fef0bc3c60c
   * - mfi_top_shift_slow.sdc
     - constraints, mode shift, slow corner
     - build/views_sdc/mfi_top_shift_slow.sdc
     - 5744
     - 0f671e6b3f4cae0cd529767e35efe96c90b556c3419ba90da2aef810644723a4
   * - mfi_top_shift_typical.sdc
     - constraints, mode shift, typical corner
     - build/views_sdc/mfi_top_shift_typical.sdc
     - 5751
     - 1122dcf3bd426ea4441d6c993739f90e78f5a7a1060066b2dc67d517615563cf
   * - mfi_top_shift_fast.sdc
     - constraints, mode shift, fast corner
     - build/views_sdc/mfi_top_shift_fast.sdc
     - 5741
     - b82c39a46c6f9222ad0c2de503ecc6f271cfe13094d6e9178ad26d0f9dc4301b
   * - mfi_top_capture_slow.sdc
     - constraints, mode capture, slow corner
     - build/views_sdc/mfi_top_capture_slow.sdc
     - 5694
     - 9eb3e436dfb3206fa4d246291bba282b2e5958fd473332477674da10c5b4742b
   * - mfi_top_capture_typical.sdc
     - constraints, mode capture, typical corner
     - build/views_sdc/mfi_top_capture_typical.sdc
     - 5701
     - a1c3fb0dedc1977074a67a4c2a04dc8df87a0f0b869b45dbee4409b235007a26
   * - mfi_top_capture_fast.sdc
     - constraints, mode capture, fast corner
     - build/views_sdc/mfi_top_capture_fast.sdc
     - 5691
     - c16de301c86cc8a04b0c0ae8646a4761abf2b8899d4f92824396373f99168c37
   * - mfi_top_mbist_slow.sdc
     - constraints, mode mbist, slow corner
     - build/views_sdc/mfi_top_mbist_slow.sdc
     - 7079
     - ee744b2b5e2807ddfb7e00516aea27c7eab129354f1d90ccb79fad68d628a741
   * - mfi_top_mbist_typical.sdc
     - constraints, mode mbist, typical corner
     - build/views_sdc/mfi_top_mbist_typical.sdc
     - 7086
     - b396d1745c672ff7d37848cf3e692f8fd5578a4ecab5ab2e603fd33fb453d962
   * - mfi_top_mbist_fast.sdc
     - constraints, mode mbist, fast corner
     - build/views_sdc/mfi_top_mbist_fast.sdc
     - 7076
     - 07bf7ba79699e4fb0e4f11af938649ce2e8d0e52342fba50a473470f396b9cdd
   * - scan_chain_map.txt
     - scan chains at the pins of mfi_top, in shift order
     - runs/scan_chain_map.txt
     - 438649
     - dde05adb92b343b6cdf32671eee4b2c178da3165cc0a76d4accf6525537348de
   * - mfi_top.stil
     - stuck-at patterns with the chain test first, STIL (IEEE 1450-1999)
     - build/atpg/mfi_top.stil
     - 23211889
     - 80b1fd9b3c344c182426317dee27f45b8324282e98e517676a7ca559f4675bf8
   * - mfi_top_coverage.txt
     - stuck-at fault coverage by class, level and partition instance
     - build/atpg/coverage.txt
     - 7053
     - 5d744682f3829d7d62d57580886062c3e07fed0cb4540d20daa84b299f57e94e
