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
     - -0.776
     - -101.012
     - 481
     - 0.297
     - -0.572
     - 0.391
     - 0.000
     - 0
     - 0.697
     - 1.195
   * - shift
     - slow
     - 14.199
     - 0.000
     - 0
     - 15.500
     - 24.338
     - 0.102
     - 0.000
     - 0
     - 0.697
     - 1.195
   * - func
     - fast
     - 2.436
     - 0.000
     - 0
     - 3.548
     - 5.954
     - 0.090
     - 0.000
     - 0
     - 0.221
     - 0.374
   * - shift
     - fast
     - 18.025
     - 0.000
     - 0
     - 24.727
     - 28.015
     - -0.007
     - -0.008
     - 2
     - 0.221
     - 0.374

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
     - 0.297
     - -0.543
     - 0.961
     - 1.337
   * - func
     - slow
     - u_lane1
     - 0.990
     - -0.572
     - 1.016
     - 1.478
   * - func
     - slow
     - u_lane2
     - 0.711
     - -0.187
     - 0.842
     - 1.195
   * - func
     - slow
     - u_lane3
     - 0.564
     - -0.503
     - 0.697
     - 1.245
   * - shift
     - slow
     - u_lane0
     - 23.121
     - 24.338
     - 0.961
     - 1.337
   * - shift
     - slow
     - u_lane1
     - 20.624
     - 24.589
     - 1.016
     - 1.478
   * - shift
     - slow
     - u_lane2
     - 17.363
     - 24.754
     - 0.842
     - 1.195
   * - shift
     - slow
     - u_lane3
     - 15.500
     - 24.990
     - 0.697
     - 1.245
   * - func
     - fast
     - u_lane0
     - 3.548
     - 5.954
     - 0.307
     - 0.388
   * - func
     - fast
     - u_lane1
     - 3.648
     - 6.147
     - 0.343
     - 0.460
   * - func
     - fast
     - u_lane2
     - 3.595
     - 6.305
     - 0.271
     - 0.393
   * - func
     - fast
     - u_lane3
     - 3.587
     - 5.983
     - 0.221
     - 0.374
   * - shift
     - fast
     - u_lane0
     - 27.395
     - 28.015
     - 0.307
     - 0.388
   * - shift
     - fast
     - u_lane1
     - 26.487
     - 28.127
     - 0.343
     - 0.460
   * - shift
     - fast
     - u_lane2
     - 25.385
     - 28.265
     - 0.271
     - 0.393
   * - shift
     - fast
     - u_lane3
     - 24.727
     - 28.107
     - 0.221
     - 0.374
