.. Flat timing of run r69 (make flat-timing in make signoff), both levels linked, each level's own extraction per corner. Copied from build/flat/6_final_summary.rst.

.. list-table:: Flat timing, 6_final, worst slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup TNS
     - Setup failing
     - Setup into lanes
     - Setup out of lanes
     - Hold
     - Hold TNS
     - Hold failing
     - Hold into lanes
     - Hold out of lanes
   * - func
     - slow
     - -0.790
     - -82.472
     - 447
     - 0.447
     - 0.067
     - 0.401
     - 0.000
     - 0
     - 1.014
     - 0.675
   * - shift
     - slow
     - 8.595
     - 0.000
     - 0
     - 15.731
     - 24.461
     - 0.497
     - 0.000
     - 0
     - 1.014
     - 0.675
   * - func
     - fast
     - 2.468 (estimate)
     - 0.000
     - 0
     - 3.513
     - 6.144
     - 0.088
     - 0.000
     - 0
     - 0.314
     - 0.234
   * - shift
     - fast
     - 17.706 (estimate)
     - 0.000
     - 0
     - 24.932
     - 27.998
     - 0.088
     - 0.000
     - 0
     - 0.314
     - 0.234

.. list-table:: Paths across each lane boundary, 6_final, worst slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Lane
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - func
     - slow
     - u_lane0
     - 0.555
     - 0.221
     - 1.136
     - 0.797
   * - func
     - slow
     - u_lane1
     - 0.610
     - 0.220
     - 1.014
     - 0.772
   * - func
     - slow
     - u_lane2
     - 0.666
     - 0.586
     - 1.072
     - 0.675
   * - func
     - slow
     - u_lane3
     - 0.447
     - 0.067
     - 1.560
     - 0.900
   * - shift
     - slow
     - u_lane0
     - 21.584
     - 24.461
     - 1.136
     - 0.797
   * - shift
     - slow
     - u_lane1
     - 18.296
     - 24.674
     - 1.014
     - 0.772
   * - shift
     - slow
     - u_lane2
     - 17.417
     - 24.777
     - 1.072
     - 0.675
   * - shift
     - slow
     - u_lane3
     - 15.731
     - 24.582
     - 1.560
     - 0.900
   * - func
     - fast
     - u_lane0
     - 3.536
     - 6.213
     - 0.361
     - 0.298
   * - func
     - fast
     - u_lane1
     - 3.572
     - 6.318
     - 0.314
     - 0.278
   * - func
     - fast
     - u_lane2
     - 3.553
     - 6.341
     - 0.342
     - 0.234
   * - func
     - fast
     - u_lane3
     - 3.513
     - 6.144
     - 0.496
     - 0.234
   * - shift
     - fast
     - u_lane0
     - 26.884
     - 27.998
     - 0.361
     - 0.298
   * - shift
     - fast
     - u_lane1
     - 25.780
     - 28.095
     - 0.314
     - 0.278
   * - shift
     - fast
     - u_lane2
     - 25.465
     - 28.273
     - 0.342
     - 0.234
   * - shift
     - fast
     - u_lane3
     - 24.932
     - 28.108
     - 0.496
     - 0.234
