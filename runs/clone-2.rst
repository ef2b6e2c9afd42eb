clone-2: clone report on the release-2 database
===============================================

``make clone-report`` ran inside ``make signoff`` of run release-2 (flow of
fc990e2 and 58d7232, RTL 9f6fe64). It compared the placed database
(``6_place.odb``) and the final database (``9_final.odb``) with a build of the
same RTL at ``ONE_COPY = 1``, which keeps one copy in every group and was
taken through placement only (``build/one_copy``). Loads are counted through buffers,
inverters and delay cells, without scan inputs and antenna diodes. Slack is
the worst setup slack at the slow corner of the paths that start at the group,
with placement parasitics for the placed databases and the slow-corner
extraction for the final one.

Every one of the 54 groups stays within 24 loads a copy, after placement and
after routing. ``make check-fanout`` on the same final database counted all
8,137 registers and found no datapath register over 24 loads (highest 24, on
``u_bin_lane.clone_coefficient_q``, ``u_estimator.clone_window_address_q``
and the tracker's cosine and sine copies). With one copy, 49 of the 54 groups
are over 24, the FFT stage enable at 3,172 loads. Copies cost slack where the
one-copy register sat beside its loads and a copy now reaches further
(``angle_subcarrier`` 1.341 to 1.034 ns, ``bank_read`` 5.235 to 2.584 ns), and
gained it where one register fed a whole unit (``exponent`` 2.692 to
3.646 ns, ``divider_product_digit`` 1.724 to 2.867 ns).

The reference was not routed, so its figures are placement figures. The
report's output on the final database of release-2::

    Group                    Database   Registers  Copies Most loads Least loads   Slack (ns)
    angle_label              reference          3                 33           1        2.750
                             placed            12     4.0          9           1        2.966
                             routed            12     4.0          9           1        3.177
    angle_subcarrier         reference          6                 32          22        1.341
                             placed            12     2.0         19           9        1.040
                             routed            12     2.0         19           9        1.034
    bank_read                reference          4                 83          64        5.235
                             placed            20     5.0         17          12        2.225
                             routed            20     5.0         17          12        2.584
    bin                      reference         32                 70           2        1.085
                             placed           128     4.0         19           2        2.816
                             routed           128     4.0         19           2        2.974
    bin_select               reference          1                 97          97        4.983
                             placed             6     6.0         18          15        6.015
                             routed             6     6.0         18          15        6.046
    coefficient              reference         32                 40          32        2.249
                             placed            64     2.0         24          16        2.969
                             routed            64     2.0         24          16        2.639
    cosine                   reference         16                 35          32        2.901
                             placed            32     2.0         24          16        3.347
                             routed            32     2.0         24          16        3.403
    decision_pilot           reference          1                 22          22        2.411
                             placed             2     2.0         17           5        2.442
                             routed             2     2.0         17           5        2.250
    divider_exponent         reference          5                 39          12        4.951
                             placed            45     9.0         22           2        5.243
                             routed            45     9.0         22           2        4.806
    divider_multiplier       reference          1                 52          52        3.931
                             placed             3     3.0         17          15        3.938
                             routed             3     3.0         17          15        3.898
    divider_phase            reference          4                 66           5        3.168
                             placed            40    10.0         14           2        3.204
                             routed            40    10.0         14           2        3.267
    divider_product_digit    reference          6                 47          43        1.724
                             placed            18     3.0         16          12        2.872
                             routed            18     3.0         16          12        2.867
    divider_sign             reference          2                 55          55        1.723
                             placed             6     3.0         20          17        2.575
                             routed             6     3.0         20          17        2.250
    divider_square_digit     reference          6                 28          25        3.078
                             placed            18     3.0         11           8        3.385
                             routed            18     3.0         11           8        3.218
    equalize_done            reference          1                 52          52        6.712
                             placed             3     3.0         21          16        6.638
                             routed             3     3.0         21          16        6.561
    equalize_real            reference          1                 33          33        6.415
                             placed             2     2.0         17          17        6.774
                             routed             2     2.0         17          17        6.728
    error                    reference         32                 35           3        2.518
                             placed            64     2.0         19           1        1.676
                             routed            64     2.0         19           1        1.120
    exponent                 reference          5                122          67        2.692
                             placed            60    12.0         19           2        3.791
                             routed            60    12.0         19           2        3.646
    fft_enable               reference          1               3172        3172        2.381
                             placed           231   231.0         20          11        4.512
                             routed           231   231.0         20          11        4.874
    fft_request              reference          1                  2           2        7.473
                             placed            12    12.0         20          19        6.683
                             routed            12    12.0         20          19        6.666
    fft_restart              reference          1                 27          27        1.403
                             placed             2     2.0         20           7        1.298
                             routed             2     2.0         20           7        1.567
    fft_select               reference          9                156         102        1.226
                             placed            81     9.0         18           9        0.110
                             routed            81     9.0         18           9        1.036
    fft_sign                 reference          4                 17          16        3.215
                             placed            16     4.0          6           4        3.971
                             routed            16     4.0          6           4        3.917
    fft_stage2_i             reference         14                 31          17        2.396
                             placed            28     2.0         16           9        2.372
                             routed            28     2.0         16           9        2.428
    fft_stage2_q             reference         14                 31          17        2.205
                             placed            28     2.0         16           9        2.373
                             routed            28     2.0         16           9        2.342
    fft_stage4_i             reference         17                 26          14        2.499
                             placed            34     2.0         15           7        2.106
                             routed            34     2.0         15           7        2.223
    fft_stage4_q             reference         17                 26          14        2.220
                             placed            34     2.0         15           7        2.142
                             routed            34     2.0         15           7        2.289
    fft_twiddle16            reference         36                 53          34        1.898
                             placed           144     4.0         15           8        2.143
                             routed           144     4.0         15           8        2.278
    fft_twiddle64            reference         46                 35          28        2.219
                             placed            92     2.0         18          14        2.265
                             routed            92     2.0         18          14        2.295
    frame_start              reference          1                 97          97        4.283
                             placed            14    14.0         22           2        4.441
                             routed            14    14.0         22           2        4.070
    high_first               reference          1                 42          42        2.913
                             placed             3     3.0         16          13        2.965
                             routed             3     3.0         16          13        2.967
    in_phase_level           reference          4                 53          43        2.234
                             placed            20     5.0         16           5        2.249
                             routed            20     5.0         16           5        1.955
    lane_take                reference          1                128         128        5.930
                             placed             8     8.0         16          16        6.399
                             routed             8     8.0         16          16        6.112
    low_first                reference          1                 48          48        3.288
                             placed             3     3.0         18          15        3.364
                             routed             3     3.0         18          15        3.100
    modulation               reference          2                  9           7        1.071
                             placed             4     2.0          9           5        1.365
                             routed             4     2.0          9           5        1.281
    pilot_coefficient        reference         32                 19          17        3.182
                             placed            32     1.0         17          17        2.995
                             routed            32     1.0         17          17        2.889
    pilot_high               reference          1                 64          64        6.012
                             placed             4     4.0         16          16        6.466
                             routed             4     4.0         16          16        6.499
    pilot_select             reference          3                256          65        3.731
                             placed            48    16.0         16           4        5.714
                             routed            48    16.0         16           4        5.745
    pilot_valid              reference          1                131         131        5.782
                             placed             8     8.0         19          16        5.792
                             routed             8     8.0         19          16        5.692
    quadrature_level         reference          4                 58          39        2.169
                             placed            20     5.0         19           6        3.101
                             routed            20     5.0         19           6        3.062
    read_state               reference          4                 39           4       13.088
                             placed             6     1.5          7           3       13.059
                             routed             6     1.5          7           3       13.084
    relative_label           reference          3                 32           1        1.948
                             placed            12     4.0         19           1        2.987
                             routed            12     4.0         19           1        2.915
    rotated                  reference         32                 65           3        1.102
                             placed           128     4.0         20           2        2.152
                             routed           128     4.0         20           2        2.159
    sample_valid             reference          1                 25          25        5.571
                             placed             2     2.0         13          12        3.705
                             routed             2     2.0         13          12        4.379
    sine                     reference         16                 35          32        2.279
                             placed            32     2.0         24          16        3.425
                             routed            32     2.0         24          16        3.609
    slot_parity              reference          1                 64          64        3.745
                             placed             5     5.0         23           7        3.393
                             routed             5     5.0         23           7        3.289
    sums_parity              reference          1                 34          34        3.554
                             placed             4     4.0         10           9        3.243
                             routed             4     4.0         10           9        3.132
    table_mirrored           reference          1                 43          43        6.254
                             placed             3     3.0         16          14        6.646
                             routed             3     3.0         16          14        6.554
    table_odd                reference          1                 53          53        6.570
                             placed             3     3.0         20          16        7.001
                             routed             3     3.0         20          16        6.930
    table_step               reference          8                 96          13        3.647
                             placed           120    15.0         22           0        5.208
                             routed           120    15.0         22           0        5.207
    track_take               reference          1                128         128        5.646
                             placed             8     8.0         16          16        6.288
                             routed             8     8.0         16          16        6.152
    tracker_exponent         reference          5                 71          38        2.060
                             placed            30     6.0         19           2        3.380
                             routed            30     6.0         19           2        3.330
    window_address           reference          8                 39           4        4.233
                             placed            16     2.0         24           1        4.423
                             routed            16     2.0         24           1        4.644
    window_take              reference          1                 34          34        6.106
                             placed             2     2.0         18          17        6.491
                             routed             2     2.0         18          17        6.458
    CLONE-REPORT PASS: 54 clone groups in all three databases
