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
     - -0.193
     - -1.200
     - 14
     - 0.603
     - -0.193
     - 0.321
     - 0.000
     - 0
     - 0.929
     - 0.717
   * - shift
     - slow
     - 13.244
     - 0.000
     - 0
     - 16.299
     - 24.198
     - 0.280
     - 0.000
     - 0
     - 0.929
     - 0.717
   * - func
     - fast
     - 2.714
     - 0.000
     - 0
     - 3.538
     - 5.914
     - -0.001
     - -0.001
     - 1
     - 0.268
     - 0.287
   * - shift
     - fast
     - 18.100 (estimate)
     - 0.000
     - 0
     - 25.123
     - 27.969
     - -0.000
     - -0.000
     - 1
     - 0.268
     - 0.287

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
     - 0.666
     - -0.193
     - 0.956
     - 0.938
   * - func
     - slow
     - u_lane1
     - 0.673
     - 0.278
     - 0.929
     - 0.717
   * - func
     - slow
     - u_lane2
     - 0.618
     - 1.233
     - 1.308
     - 0.843
   * - func
     - slow
     - u_lane3
     - 0.603
     - 0.043
     - 1.258
     - 0.958
   * - shift
     - slow
     - u_lane0
     - 21.380
     - 24.198
     - 0.956
     - 0.938
   * - shift
     - slow
     - u_lane1
     - 18.914
     - 24.542
     - 0.929
     - 0.717
   * - shift
     - slow
     - u_lane2
     - 17.709
     - 25.265
     - 1.308
     - 0.843
   * - shift
     - slow
     - u_lane3
     - 16.299
     - 24.928
     - 1.258
     - 0.958
   * - func
     - fast
     - u_lane0
     - 3.538
     - 5.914
     - 0.282
     - 0.287
   * - func
     - fast
     - u_lane1
     - 3.595
     - 6.108
     - 0.268
     - 0.288
   * - func
     - fast
     - u_lane2
     - 3.586
     - 6.404
     - 0.334
     - 0.317
   * - func
     - fast
     - u_lane3
     - 3.559
     - 5.960
     - 0.391
     - 0.300
   * - shift
     - fast
     - u_lane0
     - 26.804
     - 27.969
     - 0.282
     - 0.287
   * - shift
     - fast
     - u_lane1
     - 25.976
     - 28.072
     - 0.268
     - 0.288
   * - shift
     - fast
     - u_lane2
     - 25.576
     - 28.317
     - 0.334
     - 0.317
   * - shift
     - fast
     - u_lane3
     - 25.123
     - 28.206
     - 0.391
     - 0.300
