.. A copy of build/views/MANIFEST.rst of run 12, written by scripts/views_manifest.sh (make views RUN=12); do not edit.

Hand-off views of lismore-mfi
=============================

The views of run 12, from commit 4c9d49aa80f8202d6e76fb89c43a0f4a9ee3ef05.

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
     - 27452332
     - 9a26047fb618382065064899934f6761f1d087b4c70049d6f24cb4b2b26ba649
   * - mfi_part.lef
     - abstract
     - build/mfi_part/abstract.lef
     - 43149
     - 0e95d6f1c98d527da5a3ccbf466cfaf5a4e73ed4c85bc4326232c727f3614824
   * - mfi_part.v
     - netlist after routing
     - build/mfi_part/final.v
     - 2691517
     - 598583a9093cd7a9471df70cdbf762f27482359a510988f75b7e81a4794aa851
   * - mfi_part_slow.lib
     - timing model, slow corner, 1.08 V and 125 C
     - build/mfi_part/mfi_part_slow.lib
     - 158769
     - fb6a76746bdd472a28884e2f92fbea6d5068cbd1a0f20ee6350cea41d76f935f
   * - mfi_part_slow.spef
     - parasitics, slow corner
     - build/signoff/mfi_part/parasitics/slow_1p08V_125C.spef
     - 22441244
     - 2379ca8e918f4bdd580290ec8174408567e0d80242d300d2181098cf7edadfb2
   * - mfi_part_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_part/mfi_part_typical.lib
     - 158782
     - ac10d366b4caccde784f6ebd289bf926e250a8cce04b9eb67517cf51671d8926
   * - mfi_part_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_part/parasitics/typ_1p20V_25C.spef
     - 22441241
     - bb0ee83f1f22f1a527c3a859f3adae969a93930520473ad854446baa949c6bc3
   * - mfi_part_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_part/mfi_part_fast.lib
     - 158786
     - 010241453771d1c14c514bc1f6e75fd42aeb284dfec78f488adf68178679d348
   * - mfi_part_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_part/parasitics/fast_1p32V_m40C.spef
     - 22441244
     - 7edf006db47692da519fd7b73d3f37730271ad08b161feee7a3171e19a61f097
   * - mfi_part.sdc
     - constraints read by every mode
     - flow/sdc/mfi_part.sdc
     - 3533
     - 5edf79ffb1a404211906c25ead310680c233866bab891c61992f824f53bb2ddd
   * - mfi_part_func.sdc
     - constraints, mode func
     - flow/sdc/mfi_part_func.sdc
     - 103
     - a09af11bb9af5705837e4faf67a7300d359714f24ef929edc02258e02d4166c7
   * - mfi_part_shift.sdc
     - constraints, mode shift
     - flow/sdc/mfi_part_shift.sdc
     - 131
     - 3a7fe2c907ad33cd8dc90fd71d706585ea9162a11312c95a20ec6b0bf91fba34
   * - mfi_part_mbist.sdc
     - constraints, mode mbist
     - flow/sdc/mfi_part_mbist.sdc
     - 424
     - b820035619531ce57a7c0cfa8408ed5df62d62cb73cdcabe776b5e940939598d
   * - mfi_top.gds
     - layout, with the four partitions and all macros merged
     - build/mfi_top/final.gds
     - 39863716
     - 7bfa7ecbd6e313ed4f9daefe80a1fb8d2bcea4a64d0a97d607fd673e11fdf7fa
   * - mfi_top.lef
     - abstract
     - build/mfi_top/abstract.lef
     - 38801
     - cedd3d2c324e6571264e4c0a9eb433060fb5d599d7344a591d3a3658d785e101
   * - mfi_top.v
     - netlist after routing
     - build/mfi_top/final.v
     - 961496
     - 45150935179bfc3871ba501cad5aff0b0707f4a109166cb3c3ea1c9e48dfc563
   * - mfi_top_slow.lib
     - timing model, slow corner, 1.08 V and 125 C
     - build/mfi_top/mfi_top_slow.lib
     - 167829
     - d8cdda7bd14a0211a21b65c0298d653ac1e3127a1df24714b02d160a0f2d9e56
   * - mfi_top_slow.spef
     - parasitics, slow corner
     - build/signoff/mfi_top/parasitics/slow_1p08V_125C.spef
     - 9984678
     - 91e5da576183bfc37a821fb50d39df8e81bcf09f385280e07a560fff82723e33
   * - mfi_top_typical.lib
     - timing model, typical corner, 1.2 V and 25 C
     - build/mfi_top/mfi_top_typical.lib
     - 167829
     - c9fb1f553fb930886599990ad65c7e70f5e710a140d96612c5ae1dfeaad0c649
   * - mfi_top_typical.spef
     - parasitics, typical corner
     - build/signoff/mfi_top/parasitics/typ_1p20V_25C.spef
     - 9984675
     - f66c9edd1cc7ee78d623ce696a7a11f7c7e7129ed2702ac6158c2f36b78a050f
   * - mfi_top_fast.lib
     - timing model, fast corner, 1.32 V and -40 C
     - build/mfi_top/mfi_top_fast.lib
     - 167830
     - 4f0c1df0f5a4f5e2eaf8ad598848ac1ad2d144aab1edadde08f1025926fd37cb
   * - mfi_top_fast.spef
     - parasitics, fast corner
     - build/signoff/mfi_top/parasitics/fast_1p32V_m40C.spef
     - 9984678
     - 9a1d614bef1a7f87a85283fd89822c9ac25a2c2aae2872f5db626d5a6983496a
   * - mfi_top.sdc
     - constraints read by every mode
     - flow/sdc/mfi_top.sdc
     - 6997
     - 89e90ffebb1d9f5f2269508f414488e3fca0df67c52f9d29a5a5a12db0f47053
   * - mfi_top_func.sdc
     - constraints, mode func
     - flow/sdc/mfi_top_func.sdc
     - 133
     - 183f029d86178da89bf29ee8cf9bd7f1861b7c64a6973e1a6a620a2b35f825b7
   * - mfi_top_shift.sdc
     - constraints, mode shift
     - flow/sdc/mfi_top_shift.sdc
     - 192
     - 654f93bef20319855f6d0f79a9c6ed53f20b9bb1298970962c6b59d06805e4c1
   * - mfi_top_mbist.sdc
     - constraints, mode mbist
     - flow/sdc/mfi_top_mbist.sdc
     - 407
     - a5920ef6484054a6f0008019bed512e40a36f93247b2a32e25a2c6c76824f0e2
   * - scan_chain_map.txt
     - scan chains at the pins of mfi_top, in shift order
     - runs/scan_chain_map.txt
     - 435800
     - 2c615ec720f4c620b81cff288a7fbfbb7b0ff690bc022195b83d32999e30789f
