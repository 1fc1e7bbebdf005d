.. A copy of build/views/MANIFEST.rst of run 21, written by scripts/views_manifest.sh (make views RUN=21 on a clean checkout of commit cc9c1d8); do not edit.

Hand-off views of lismore-mfi
=============================

The views of run 21, from commit cc9c1d832a32f25b0eddd212da2ce7e0ded16296.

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
     - 468a8fda60432579c51737e025f60f3ea18f42b676359397f614ac9c0b6caaf3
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
     - 364ec4d4916c772ac18a6e9db94197764f2f6ed03724d4eb46b8f3b2a640acbf
   * - mfi_part_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_part/mfi_part_typical.lib
     - 158782
     - 691cff8b76e101e4be053cec19b6280d6ec3453e02717c1e05d33c30bbd207e1
   * - mfi_part_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_part/parasitics/typ_1p20V_25C.spef
     - 22449014
     - 85a8685ee01230322bfbfc3d1b175e4c6c70bff8cc83a2a1675f6e3806c119ac
   * - mfi_part_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_part/mfi_part_fast.lib
     - 158787
     - 2478b80c6e756c3764d909542e8b81e0a65b012437c8a8ef68c517475b69c73b
   * - mfi_part_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_part/parasitics/fast_1p32V_m40C.spef
     - 22449017
     - 2fb5cb9dfc5abfa83d55dae76a2f2e5404d78c322f2a22bd8e069cfbfc6aa761
   * - mfi_part_func_slow.sdc
     - constraints, mode func, slow corner
     - build/views_sdc/mfi_part_func_slow.sdc
     - 3417
     - 5e72b5587f9dc3d9f411a58076567697ce44ff9a204020bc28ca6267bc3a8fe5
   * - mfi_part_func_typical.sdc
     - constraints, mode func, typical corner
     - build/views_sdc/mfi_part_func_typical.sdc
     - 3426
     - 2ae155f1fceb498d59eab8a0d6017f2fcfb8e92ada23fa8063376cf9d28e8175
   * - mfi_part_func_fast.sdc
     - constraints, mode func, fast corner
     - build/views_sdc/mfi_part_func_fast.sdc
     - 3425
     - ca62df7b490d3ea1dea04c626d2afa3ec4e47fc2ae87365390e5d86f55ac1808
   * - mfi_part_shift_slow.sdc
     - constraints, mode shift, slow corner
     - build/views_sdc/mfi_part_shift_slow.sdc
     - 3464
     - bccfb81e68e6ba928367301924dae8dbce662e12dcdae0a933a3cd2806212b2c
   * - mfi_part_shift_typical.sdc
     - constraints, mode shift, typical corner
     - build/views_sdc/mfi_part_shift_typical.sdc
     - 3473
     - c70434e4f33a78224af3a0071952dc20e4acd92a21328eaafca0dded39586963
   * - mfi_part_shift_fast.sdc
     - constraints, mode shift, fast corner
     - build/views_sdc/mfi_part_shift_fast.sdc
     - 3472
     - f6deb97431d23126fc7eacd6f8f27ffb391a346b03a87c9efebf90fb37159e4c
   * - mfi_part_capture_slow.sdc
     - constraints, mode capture, slow corner
     - build/views_sdc/mfi_part_capture_slow.sdc
     - 3374
     - 77aae77edae2015c4c0372f98e688d986117b1383bbd2084b06fa65f4d80a67d
   * - mfi_part_capture_typical.sdc
     - constraints, mode capture, typical corner
     - build/views_sdc/mfi_part_capture_typical.sdc
     - 3383
     - c61f337920a24fa7bd29baf7026e179d389d25abd3d4ed64c6f4f5e94d84f301
   * - mfi_part_capture_fast.sdc
     - constraints, mode capture, fast corner
     - build/views_sdc/mfi_part_capture_fast.sdc
     - 3382
     - 08ec0946d8914cf2aac66e97418750e309aea04f3901fae92ed9233323ba440a
   * - mfi_part_mbist_slow.sdc
     - constraints, mode mbist, slow corner
     - build/views_sdc/mfi_part_mbist_slow.sdc
     - 3739
     - 9560b8552a4db378fb9abb784edaf17df28f2ecf6093aed4807db90a6cda29e8
   * - mfi_part_mbist_typical.sdc
     - constraints, mode mbist, typical corner
     - build/views_sdc/mfi_part_mbist_typical.sdc
     - 3748
     - fb5bbf9e63b0149b82fffa493d75234e916ce49cdb78aa49eac6cc80adc7cfb7
   * - mfi_part_mbist_fast.sdc
     - constraints, mode mbist, fast corner
     - build/views_sdc/mfi_part_mbist_fast.sdc
     - 3747
     - 19dc2d2fbc95574c65c353da803ce7522d1cfad6d35fbf7a694a5850ae0984cf
   * - mfi_top.gds
     - layout, with the four partitions and all macros merged
     - build/mfi_top/final.gds
     - 39996270
     - a18bf707becfc2e192c09bbf07a875d2267ec5f27b46c258f427004cfcbdfad1
   * - mfi_top.lef
     - abstract
     - build/mfi_top/abstract.lef
     - 38801
     - cedd3d2c324e6571264e4c0a9eb433060fb5d599d7344a591d3a3658d785e101
   * - mfi_top.v
     - netlist after routing
     - build/mfi_top/final.v
     - 983790
     - b0eba82989f015dc8cb2e0311a988d89d98c007cf5fc2a54cf8da07683574481
   * - mfi_top_slow.lib
     - timing model, slow corner, 1.08 V and 125 C
     - build/mfi_top/mfi_top_slow.lib
     - 167829
     - b8b1ca78a6b26585b8c823f765f1f82f5d193a841696fb81ae236176c629f396
   * - mfi_top_slow.spef
     - parasitics, slow corner
     - build/signoff/mfi_top/parasitics/slow_1p08V_125C.spef
     - 10023454
     - 855e31abfed25fe9cc997f7c9ea8feb6a7afe92581fbeaa4847d0ee5fe031ad0
   * - mfi_top_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_top/mfi_top_typical.lib
     - 167834
     - 044db077681c40bd0fd7fa655bf94422b744cb0ba98783615007c47774fb6517
   * - mfi_top_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_top/parasitics/typ_1p20V_25C.spef
     - 10023451
     - 730793e1bd05e8b445fe37b6cbf43b71dc0cf99fad1aad4a95a73a64667b9d90
   * - mfi_top_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_top/mfi_top_fast.lib
     - 167832
     - 3192ff577e660ee62b943e1b50b69990f4dbc6e4e07c3aeab2e2ef1e9fe55ba7
   * - mfi_top_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_top/parasitics/fast_1p32V_m40C.spef
     - 10023454
     - a6a85ca101554e5b8a755209b3de5d66811d555b356f2dcdabf92a4f42d27c2a
   * - mfi_top_func_slow.sdc
     - constraints, mode func, slow corner
     - build/views_sdc/mfi_top_func_slow.sdc
     - 6805
     - 958cf455edded19d8d5d88fbd69d0f62c81411c9ed0fcb46834099b549aeff97
   * - mfi_top_func_typical.sdc
     - constraints, mode func, typical corner
     - build/views_sdc/mfi_top_func_typical.sdc
     - 6817
     - 28e2ab28da7c2ce6e166ad2f84e69f4ab477d457f974e3eed23b53f1d1b5c253
   * - mfi_top_func_fast.sdc
     - constraints, mode func, fast corner
     - build/views_sdc/mfi_top_func_fast.sdc
     - 6808
     - d9e08bafa767f6f47540a4bbbb3d6ffeecc9b0e80529e2cfae1f3b012ce9d131
   * - mfi_top_shift_slow.sdc
     - constraints, mode shift, slow corner
     - build/views_sdc/mfi_top_shift_slow.sdc
     - 5745
     - 24b503a6f4cd852862e98484a9d4f09b5e62b2e7e3c1690468bd9cacb58ac786
   * - mfi_top_shift_typical.sdc
     - constraints, mode shift, typical corner
     - build/views_sdc/mfi_top_shift_typical.sdc
     - 5757
     - 101b5180b2ed59a4d83edc94de64a95cbb18271bd51656774c67f0dc9355eced
   * - mfi_top_shift_fast.sdc
     - constraints, mode shift, fast corner
     - build/views_sdc/mfi_top_shift_fast.sdc
     - 5748
     - 26deb9a7d765a27e37689fd95dd03efe73a3c39fc7758f6c2cd1f2f084799073
   * - mfi_top_capture_slow.sdc
     - constraints, mode capture, slow corner
     - build/views_sdc/mfi_top_capture_slow.sdc
     - 5695
     - a6817c08cb0c39198b5ddd55ad4ca916e8f45414dbd3e468db41ac76e137ab84
   * - mfi_top_capture_typical.sdc
     - constraints, mode capture, typical corner
     - build/views_sdc/mfi_top_capture_typical.sdc
     - 5707
     - 2b1787e79dc75d8d673ed8f914f5f6aea932445c723df3f2c6990dad3dd74797
   * - mfi_top_capture_fast.sdc
     - constraints, mode capture, fast corner
     - build/views_sdc/mfi_top_capture_fast.sdc
     - 5698
     - 91c67417d048cf1f2b5ea6f51cb0d3653eb41c502e8e616c8d021635b35327a2
   * - mfi_top_mbist_slow.sdc
     - constraints, mode mbist, slow corner
     - build/views_sdc/mfi_top_mbist_slow.sdc
     - 7080
     - 0e6008925ab0ff98d67be1dc7f9605de77082caced33f57665b60ec6ab6cd665
   * - mfi_top_mbist_typical.sdc
     - constraints, mode mbist, typical corner
     - build/views_sdc/mfi_top_mbist_typical.sdc
     - 7092
     - 9909cb0e1b5eda526cfd28a910cc26128594b9c170fa42d51da400585e2310a9
   * - mfi_top_mbist_fast.sdc
     - constraints, mode mbist, fast corner
     - build/views_sdc/mfi_top_mbist_fast.sdc
     - 7083
     - 4548df1df8b0a19f23f9ba632adde0fba637a9c474c62713c1672ea02e4f5770
   * - scan_chain_map.txt
     - scan chains at the pins of mfi_top, in shift order
     - runs/scan_chain_map.txt
     - 438180
     - 8173f6c4f07659ad7ab18d8d9ce7e088624aacb8c0b2eae700e150cbe83578b5
   * - mfi_top.stil
     - stuck-at patterns with the chain test first, STIL (IEEE 1450-1999)
     - build/atpg/mfi_top.stil
     - 23312509
     - 93d4252e57a5ee2b3f72ecb55c085bddaabfbc67f907c0c92867a8257caac419
   * - mfi_top_coverage.txt
     - stuck-at fault coverage by class, level and partition instance
     - build/atpg/coverage.txt
     - 7053
     - 4353408c7410da224795450da35c97573ba92dbd0206b3ac240d2d540f37d7dd
