.. Flat timing of run r73 (make flat-timing in the sign-off run), both levels linked, the top extracted as sign-off extracts it and the lane by the router, per corner. Copied from build/flat/6_final_summary.rst.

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
     - -0.231
     - -3.902
     - 64
     - -0.067
     - -0.050
     - 0.301
     - 0.000
     - 0
     - 0.928
     - 0.894
   * - shift
     - slow
     - 13.687
     - 0.000
     - 0
     - 14.513
     - 24.490
     - 0.301
     - 0.000
     - 0
     - 0.928
     - 0.894
   * - func
     - fast
     - 2.349 (estimate)
     - 0.000
     - 0
     - 3.514
     - 6.154
     - 0.086
     - 0.000
     - 0
     - 0.258
     - 0.279
   * - shift
     - fast
     - 17.587 (estimate)
     - 0.000
     - 0
     - 24.585
     - 28.052
     - 0.081
     - 0.000
     - 0
     - 0.258
     - 0.279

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
     - 0.632
     - -0.050
     - 0.928
     - 0.998
   * - func
     - slow
     - u_lane1
     - 0.870
     - 0.239
     - 1.160
     - 0.894
   * - func
     - slow
     - u_lane2
     - 0.887
     - 0.076
     - 1.262
     - 1.151
   * - func
     - slow
     - u_lane3
     - -0.067
     - 0.001
     - 0.973
     - 1.171
   * - shift
     - slow
     - u_lane0
     - 22.158
     - 24.490
     - 0.928
     - 0.998
   * - shift
     - slow
     - u_lane1
     - 19.214
     - 24.991
     - 1.160
     - 0.894
   * - shift
     - slow
     - u_lane2
     - 18.956
     - 24.917
     - 1.263
     - 1.151
   * - shift
     - slow
     - u_lane3
     - 14.513
     - 25.019
     - 0.973
     - 1.171
   * - func
     - fast
     - u_lane0
     - 3.514
     - 6.205
     - 0.258
     - 0.280
   * - func
     - fast
     - u_lane1
     - 3.610
     - 6.271
     - 0.347
     - 0.297
   * - func
     - fast
     - u_lane2
     - 3.631
     - 6.239
     - 0.378
     - 0.313
   * - func
     - fast
     - u_lane3
     - 3.623
     - 6.154
     - 0.359
     - 0.279
   * - shift
     - fast
     - u_lane0
     - 27.085
     - 28.052
     - 0.258
     - 0.280
   * - shift
     - fast
     - u_lane1
     - 26.067
     - 28.336
     - 0.347
     - 0.297
   * - shift
     - fast
     - u_lane2
     - 25.971
     - 28.220
     - 0.378
     - 0.313
   * - shift
     - fast
     - u_lane3
     - 24.585
     - 28.175
     - 0.359
     - 0.279
