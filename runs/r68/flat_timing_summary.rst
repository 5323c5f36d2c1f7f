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
     - -0.635 (estimate)
     - -138.356
     - 586
     - 0.386
     - -0.164
     - 0.401
     - 0.000
     - 0
     - 0.763
     - 0.762
   * - shift
     - slow
     - 8.687
     - 0.000
     - 0
     - 15.656
     - 24.190
     - 0.502
     - 0.000
     - 0
     - 0.763
     - 0.762
   * - func
     - fast
     - 2.488
     - 0.000
     - 0
     - 3.505
     - 6.099
     - 0.088
     - 0.000
     - 0
     - 0.273
     - 0.229
   * - shift
     - fast
     - 17.758
     - 0.000
     - 0
     - 24.925
     - 27.880
     - 0.088
     - 0.000
     - 0
     - 0.273
     - 0.229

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
     - 0.689
     - -0.018
     - 0.899
     - 1.013
   * - func
     - slow
     - u_lane1
     - 0.760
     - -0.029
     - 0.763
     - 1.012
   * - func
     - slow
     - u_lane2
     - 0.511
     - 0.658
     - 1.144
     - 0.762
   * - func
     - slow
     - u_lane3
     - 0.386
     - -0.164
     - 1.558
     - 0.901
   * - shift
     - slow
     - u_lane0
     - 21.720
     - 24.190
     - 0.899
     - 1.013
   * - shift
     - slow
     - u_lane1
     - 18.437
     - 24.388
     - 0.763
     - 1.012
   * - shift
     - slow
     - u_lane2
     - 17.244
     - 24.998
     - 1.144
     - 0.762
   * - shift
     - slow
     - u_lane3
     - 15.656
     - 24.262
     - 1.558
     - 0.901
   * - func
     - fast
     - u_lane0
     - 3.568
     - 6.169
     - 0.317
     - 0.338
   * - func
     - fast
     - u_lane1
     - 3.602
     - 6.276
     - 0.273
     - 0.320
   * - func
     - fast
     - u_lane2
     - 3.505
     - 6.383
     - 0.385
     - 0.229
   * - func
     - fast
     - u_lane3
     - 3.507
     - 6.099
     - 0.496
     - 0.234
   * - shift
     - fast
     - u_lane0
     - 26.916
     - 28.004
     - 0.317
     - 0.338
   * - shift
     - fast
     - u_lane1
     - 25.807
     - 28.103
     - 0.273
     - 0.320
   * - shift
     - fast
     - u_lane2
     - 25.411
     - 28.215
     - 0.385
     - 0.229
   * - shift
     - fast
     - u_lane3
     - 24.925
     - 27.880
     - 0.496
     - 0.234
