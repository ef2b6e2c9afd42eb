clone-1: clone report on the release database
=============================================

``make clone-report`` compared the design of release-1 (commit c9a539d, RTL
9f6fe64) with a build of the same RTL at ``ONE_COPY = 1``, which keeps one
copy in every group and was taken through placement only. Loads are counted
through buffers, inverters and delay cells, without scan inputs and antenna
diodes. Slack is the worst setup slack at the slow corner of the paths that
start at the group, with placement parasitics for the placed databases and the
slow-corner extraction for the routed one.

Every one of the 54 groups stays within 24 loads a copy after routing, and the
whole design passes the register fanout check on the final database (highest
24, ``u_bin_lane.clone_coefficient_q`` and the tracker's cosine and sine
copies). With one copy, 49 of the 54 groups are over 24, the FFT stage
enable at 3,172 loads. Copies cost slack where the one-copy register sat
beside its loads and a copy now reaches further (``angle_subcarrier`` 1.341 to
0.991 ns, ``bank_read`` 5.235 to 2.727 ns), and gained it where one register
fed a whole unit (``exponent`` 2.692 to 3.704 ns, ``divider_product_digit``
1.724 to 2.788 ns).

The reference was not routed, so its figures are placement figures. The
report's output::

    Group                    Database   Registers  Copies Most loads Least loads   Slack (ns)
    angle_label              reference          3                 33           1        2.750
                             placed            12     4.0          9           1        2.966
                             routed            12     4.0          9           1        3.209
    angle_subcarrier         reference          6                 32          22        1.341
                             placed            12     2.0         19           9        1.040
                             routed            12     2.0         19           9        0.991
    bank_read                reference          4                 83          64        5.235
                             placed            20     5.0         17          12        2.225
                             routed            20     5.0         17          12        2.727
    bin                      reference         32                 70           2        1.085
                             placed           128     4.0         19           2        2.816
                             routed           128     4.0         19           2        2.942
    bin_select               reference          1                 97          97        4.983
                             placed             6     6.0         18          15        6.015
                             routed             6     6.0         18          15        6.093
    coefficient              reference         32                 40          32        2.249
                             placed            64     2.0         24          16        2.969
                             routed            64     2.0         24          16        2.773
    cosine                   reference         16                 35          32        2.901
                             placed            32     2.0         24          16        3.347
                             routed            32     2.0         24          16        3.422
    decision_pilot           reference          1                 22          22        2.411
                             placed             2     2.0         17           5        2.442
                             routed             2     2.0         17           5        2.394
    divider_exponent         reference          5                 39          12        4.951
                             placed            45     9.0         22           2        5.243
                             routed            45     9.0         22           2        4.416
    divider_multiplier       reference          1                 52          52        3.931
                             placed             3     3.0         17          15        3.938
                             routed             3     3.0         17          15        3.842
    divider_phase            reference          4                 66           5        3.168
                             placed            40    10.0         14           2        3.204
                             routed            40    10.0         14           2        2.391
    divider_product_digit    reference          6                 47          43        1.724
                             placed            18     3.0         16          12        2.872
                             routed            18     3.0         16          12        2.788
    divider_sign             reference          2                 55          55        1.723
                             placed             6     3.0         20          17        2.575
                             routed             6     3.0         20          17        2.356
    divider_square_digit     reference          6                 28          25        3.078
                             placed            18     3.0         11           8        3.385
                             routed            18     3.0         11           8        3.185
    equalize_done            reference          1                 52          52        6.712
                             placed             3     3.0         21          16        6.638
                             routed             3     3.0         21          16        6.539
    equalize_real            reference          1                 33          33        6.415
                             placed             2     2.0         17          17        6.774
                             routed             2     2.0         17          17        6.694
    error                    reference         32                 35           3        2.518
                             placed            64     2.0         19           1        1.676
                             routed            64     2.0         19           1        1.036
    exponent                 reference          5                122          67        2.692
                             placed            60    12.0         19           2        3.791
                             routed            60    12.0         19           2        3.704
    fft_enable               reference          1               3172        3172        2.381
                             placed           231   231.0         20          11        4.512
                             routed           231   231.0         20          11        4.897
    fft_request              reference          1                  2           2        7.473
                             placed            12    12.0         20          19        6.683
                             routed            12    12.0         20          19        6.671
    fft_restart              reference          1                 27          27        1.403
                             placed             2     2.0         20           7        1.298
                             routed             2     2.0         20           7        1.728
    fft_select               reference          9                156         102        1.226
                             placed            81     9.0         18           9        0.110
                             routed            81     9.0         18           9        1.221
    fft_sign                 reference          4                 17          16        3.215
                             placed            16     4.0          6           4        3.971
                             routed            16     4.0          6           4        3.934
    fft_stage2_i             reference         14                 31          17        2.396
                             placed            28     2.0         16           9        2.372
                             routed            28     2.0         16           9        2.293
    fft_stage2_q             reference         14                 31          17        2.205
                             placed            28     2.0         16           9        2.373
                             routed            28     2.0         16           9        2.310
    fft_stage4_i             reference         17                 26          14        2.499
                             placed            34     2.0         15           7        2.106
                             routed            34     2.0         15           7        2.203
    fft_stage4_q             reference         17                 26          14        2.220
                             placed            34     2.0         15           7        2.142
                             routed            34     2.0         15           7        2.284
    fft_twiddle16            reference         36                 53          34        1.898
                             placed           144     4.0         15           8        2.143
                             routed           144     4.0         15           8        2.235
    fft_twiddle64            reference         46                 35          28        2.219
                             placed            92     2.0         18          14        2.265
                             routed            92     2.0         18          14        2.301
    frame_start              reference          1                 97          97        4.283
                             placed            14    14.0         22           2        4.441
                             routed            14    14.0         22           2        4.011
    high_first               reference          1                 42          42        2.913
                             placed             3     3.0         16          13        2.965
                             routed             3     3.0         16          13        2.959
    in_phase_level           reference          4                 53          43        2.234
                             placed            20     5.0         16           5        2.249
                             routed            20     5.0         16           5        1.936
    lane_take                reference          1                128         128        5.930
                             placed             8     8.0         16          16        6.399
                             routed             8     8.0         16          16        6.110
    low_first                reference          1                 48          48        3.288
                             placed             3     3.0         18          15        3.364
                             routed             3     3.0         18          15        3.153
    modulation               reference          2                  9           7        1.071
                             placed             4     2.0          9           5        1.365
                             routed             4     2.0          9           5        1.303
    pilot_coefficient        reference         32                 19          17        3.182
                             placed            32     1.0         17          17        2.995
                             routed            32     1.0         17          17        2.805
    pilot_high               reference          1                 64          64        6.012
                             placed             4     4.0         16          16        6.466
                             routed             4     4.0         16          16        6.487
    pilot_select             reference          3                256          65        3.731
                             placed            48    16.0         16           4        5.714
                             routed            48    16.0         16           4        5.659
    pilot_valid              reference          1                131         131        5.782
                             placed             8     8.0         19          16        5.792
                             routed             8     8.0         19          16        5.652
    quadrature_level         reference          4                 58          39        2.169
                             placed            20     5.0         19           6        3.101
                             routed            20     5.0         19           6        3.127
    read_state               reference          4                 39           4       13.088
                             placed             6     1.5          7           3       13.059
                             routed             6     1.5          7           3       12.852
    relative_label           reference          3                 32           1        1.948
                             placed            12     4.0         19           1        2.987
                             routed            12     4.0         19           1        2.938
    rotated                  reference         32                 65           3        1.102
                             placed           128     4.0         20           2        2.152
                             routed           128     4.0         20           2        2.086
    sample_valid             reference          1                 25          25        5.571
                             placed             2     2.0         13          12        3.705
                             routed             2     2.0         13          12        4.151
    sine                     reference         16                 35          32        2.279
                             placed            32     2.0         24          16        3.425
                             routed            32     2.0         24          16        3.557
    slot_parity              reference          1                 64          64        3.745
                             placed             5     5.0         23           7        3.393
                             routed             5     5.0         23           7        3.105
    sums_parity              reference          1                 34          34        3.554
                             placed             4     4.0         10           9        3.243
                             routed             4     4.0         10           9        3.214
    table_mirrored           reference          1                 43          43        6.254
                             placed             3     3.0         16          14        6.646
                             routed             3     3.0         16          14        6.565
    table_odd                reference          1                 53          53        6.570
                             placed             3     3.0         20          16        7.001
                             routed             3     3.0         20          16        6.911
    table_step               reference          8                 96          13        3.647
                             placed           120    15.0         22           0        5.208
                             routed           120    15.0         22           0        5.194
    track_take               reference          1                128         128        5.646
                             placed             8     8.0         16          16        6.288
                             routed             8     8.0         16          16        6.213
    tracker_exponent         reference          5                 71          38        2.060
                             placed            30     6.0         19           2        3.380
                             routed            30     6.0         19           2        3.342
    window_address           reference          8                 39           4        4.233
                             placed            16     2.0         24           1        4.423
                             routed            16     2.0         24           1        3.625
    window_take              reference          1                 34          34        6.106
                             placed             2     2.0         18          17        6.491
                             routed             2     2.0         18          17        6.427
    CLONE-REPORT PASS: 54 clone groups in all three databases
