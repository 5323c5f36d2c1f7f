.. Flat timing of run r66 (make flat-timing on this session's build of commit 9a2ef7f): each level's own extraction per corner, the lanes linked by instance.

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
     - -0.764
     - -95.972
     - 347
     - -0.407
     - -0.083
     - 0.351
     - 0.000
     - 0
     - 0.934
     - 0.793
   * - shift
     - slow
     - 11.834
     - 0.000
     - 0
     - 16.706
     - 24.619
     - -0.452
     - -64.174
     - 182
     - 0.934
     - 0.793
   * - func
     - fast
     - 2.572
     - 0.000
     - 0
     - 3.483
     - 6.181
     - 0.095
     - 0.000
     - 0
     - 0.296
     - 0.234
   * - shift
     - fast
     - 17.942 (estimate)
     - 0.000
     - 0
     - 25.309
     - 28.086
     - -0.181
     - -23.413
     - 227
     - 0.296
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
     - 0.590
     - -0.002
     - 1.128
     - 0.827
   * - func
     - slow
     - u_lane1
     - 0.455
     - -0.024
     - 0.934
     - 0.793
   * - func
     - slow
     - u_lane2
     - 0.912
     - -0.019
     - 1.219
     - 1.688
   * - func
     - slow
     - u_lane3
     - -0.407
     - -0.083
     - 1.088
     - 1.567
   * - shift
     - slow
     - u_lane0
     - 22.455
     - 24.619
     - 1.128
     - 0.827
   * - shift
     - slow
     - u_lane1
     - 19.593
     - 24.888
     - 0.934
     - 0.793
   * - shift
     - slow
     - u_lane2
     - 18.376
     - 24.723
     - 1.221
     - 1.688
   * - shift
     - slow
     - u_lane3
     - 16.706
     - 24.808
     - 1.089
     - 1.567
   * - func
     - fast
     - u_lane0
     - 3.483
     - 6.181
     - 0.370
     - 0.234
   * - func
     - fast
     - u_lane1
     - 3.519
     - 6.350
     - 0.296
     - 0.234
   * - func
     - fast
     - u_lane2
     - 3.598
     - 6.375
     - 0.354
     - 0.460
   * - func
     - fast
     - u_lane3
     - 3.535
     - 6.223
     - 0.347
     - 0.453
   * - shift
     - fast
     - u_lane0
     - 27.167
     - 28.094
     - 0.370
     - 0.234
   * - shift
     - fast
     - u_lane1
     - 26.226
     - 28.086
     - 0.296
     - 0.234
   * - shift
     - fast
     - u_lane2
     - 25.815
     - 28.284
     - 0.355
     - 0.460
   * - shift
     - fast
     - u_lane3
     - 25.309
     - 28.222
     - 0.347
     - 0.453
