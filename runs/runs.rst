.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

===================
Emden-RPE run table
===================

1. Runs
=======

Each row below is one run of the flow, named after its record. Slack is at the
slow corner with OCV and uncertainty, on ideal clocks before the clock tree
and on the built tree after it, and rests on the typical-only SRAM model, so
it is an estimate. Hold, overflow and DRC are filled in from the stage that
measures them.

=====================  =========  ==========  =======  ========  ========  ===========  =======  ==========  ======
Run                    Level      Stage       WNS ps   TNS ps    Hold ps   Overflow     DRC      Area um2    Util
=====================  =========  ==========  =======  ========  ========  ===========  =======  ==========  ======
rpe_slice_place_1 a    rpe_slice  placement   -72.0    -1399     --        0.193 (GP)   --       21,250      60%
rpe_slice_place_1 b    rpe_slice  placement   +18.0    0         --        0.163 (GP)   --       20,902      59%
rpe_slice_place_1 c    rpe_slice  placement   +27.3    0         --        0.170 (GP)   --       20,821      59%
rpe_slice_cts_1        rpe_slice  clock tree  +0.8     0         +9.8      --           --       21,309      60%
rpe_slice_grt_1        rpe_slice  global rt   +0.5     0         +5.3      0            --       21,334      60%
rpe_top_place_1 a      rpe_top    global pl.  --       --        --        diverged     --       --          --
rpe_top_place_1 b      rpe_top    resizer     -1436.6  -1223920  --        --           --       12,973      33%
rpe_top_place_1 c      rpe_top    resizer     -1408.4  -1531204  --        --           --       13,060      33%
rpe_top_place_1 d      rpe_top    resizer     -569.1   -341307   --        --           --       12,947      33%
rpe_top_place_1 d2     rpe_top    placement   -686.4   -355492   --        --           --       12,947      33%
rpe_top_place_1 e      rpe_top    placement   -633.4   -326875   --        --           --       12,941      33%
rpe_top_place_1 f      rpe_top    resizer     -469.7   --        --        DPL failed   --       --          --
rpe_slice_final_1      rpe_slice  final       -5.7     -6        +1.6      0            0        21,326      60%
rpe_slice_final_1 s/o  rpe_slice  sign-off    +15.9    0         +2.1      --           0        21,326      60%
rpe_slice_final_1 r    rpe_slice  global rt   -71.6    -3668     --        0            --       --          --
rpe_slice_final_1 r    rpe_slice  final       -83.7    -5582     --        0            0        21,615      61%
rpe_slice_final_1 r/o  rpe_slice  sign-off    -83.7    -1041     -16.8     --           --       21,615      61%
rpe_top_place_2 g      rpe_top    global pl.  --       --        --        RSZ-2008     --       --          --
rpe_top_place_2 h      rpe_top    legalizer   --       --        --        DPL stalled  --       --          --
rpe_top_place_2 i      rpe_top    resizer     --       --        --        63k bufs     --       --          --
rpe_top_place_2 j, k   rpe_top    global pl.  --       --        --        diverged     --       --          --
rpe_top_place_2 m      rpe_top    global pl.  --       --        --        diverged     --       --          --
rpe_top_place_2 n      rpe_top    legalizer   --       --        --        DPL stalled  --       --          --
rpe_top_place_3 o      rpe_top    legalizer   --       --        --        DPL failed   --       --          --
rpe_top_place_3 p      rpe_top    placement   -1601.7  -2771850  --        --           --       18,346      36%
rpe_top_place_3 r      rpe_top    placement   -824.5   -1979123  --        --           --       18,683      36%
rpe_top_place_3 r      rpe_top    clock tree  --       --        --        DPL failed   --       --          --
rpe_top_place_3 s      rpe_top    placement   -427.3   -69972    --        --           --       16,885      33%
rpe_top_place_3 s      rpe_top    clock tree  -238.3   --        -392.3    --           --       --          --
rpe_slice_final_2      rpe_slice  clock tree  0.0      0         +9.8      --           --       --          --
rpe_slice_final_2      rpe_slice  global rt   -5.2     -7        --        0            --       --          --
rpe_slice_final_2      rpe_slice  final       -21.1    -163      --        0            0        21,151      60%
rpe_slice_final_2 s/o  rpe_slice  sign-off    +17.4    0         +0.7      --           0        21,151      60%
rpe_top_clock_1 trial  rpe_top    clock tree  -396.9   -50964    -126.4    --           --       --          --
rpe_top_route_1 t      rpe_top    placement   -201.2   -18930    --        --           --       --          --
rpe_top_route_1 t      rpe_top    clock tree  -147.0   -1606     -63.1     --           --       --          --
rpe_top_route_1 t      rpe_top    global rt   --       --        --        >20,000      --       --          --
rpe_top_route_1 u      rpe_top    placement   -53.7    -335      --        --           --       --          --
rpe_top_route_1 u      rpe_top    clock tree  -67.1    -155      -67.6     --           --       --          --
rpe_top_route_2 C4     rpe_top    global rt   --       --        --        108,535      --       --          --
rpe_top_route_2 v      rpe_top    clock tree  -52.5    -218      -77.1     --           --       --          --
rpe_top_route_2 v      rpe_top    global rt   --       --        --        576          --       --          --
rpe_slice_final_3      rpe_slice  clock tree  0.0      0         +9.7      --           --       --          --
rpe_slice_final_3      rpe_slice  final       -7.8     -90       --        0            0        21,137      60%
rpe_slice_final_3 s/o  rpe_slice  sign-off    +22.8    0         +5.7      --           0        21,137      60%
rpe_top_route_3 w      rpe_top    clock tree  -57.0    -858      -67.4     --           --       --          --
rpe_top_route_3 w      rpe_top    global rt   --       --        --        769          --       --          --
rpe_top_route_3 w      rpe_top    det. route  --       --        --        --           70,247   --          --
rpe_top_route_4 x      rpe_top    det. route  --       --        --        --           21,131   --          --
rpe_top_route_4 x s/o  rpe_top    sign-off    -776.6   -59,260   -124.9    --           19,646   18,758      85%
rpe_top_rtl_1          rpe_top    synthesis   --       --        --        --           --       --          --
rpe_top_hold_1 ref     rpe_top    clock tree  -64.1    -742      -70.6     --           --       --          --
rpe_top_hold_1 a       rpe_top    clock tree  -64.6    -908      -25.0     --           --       --          --
rpe_top_hold_1 b       rpe_top    clock tree  -69.3    -2,702    -48.2     --           --       --          --
rpe_top_hold_1 a+b     rpe_top    clock tree  -68.8    -4,135    -48.6     --           --       --          --
rpe_top_hold_1 c       rpe_top    clock tree  -90.6    -2,069    -70.3     --           --       --          --
rpe_top_hold_1 commit  rpe_top    clock tree  -64.6    -556      -25.0     --           --       --          --
rpe_top_route_5 y      rpe_top    clock tree  -52.3    -103      -66.3     --           --       --          --
rpe_top_route_5 z      rpe_top    placement   -57.7    -139      --        --           --       --          --
rpe_top_route_5 z      rpe_top    clock tree  -79.9    -846      -71.2     --           --       --          --
rpe_top_route_5 z      rpe_top    global rt   --       --        --        13,142       --       --          --
rpe_top_route_5 aa     rpe_top    placement   -10.6    -82       --        --           --       --          --
rpe_top_route_5 B      rpe_top    global rt   --       --        --        6,216        --       --          --
rpe_top_route_5 A,C    rpe_top    clock tree  -47.2    -930      -86.7     --           --       --          --
rpe_top_route_5 A      rpe_top    global rt   --       --        --        2,106        --       --          --
rpe_top_route_5 C      rpe_top    global rt   --       --        --        1,345        --       --          --
rpe_top_route_5 C      rpe_top    det. route  --       --        --        --           43,623   --          --
rpe_top_route_6 D1     rpe_top    placement   -30.4    -354      --        --           --       --          --
rpe_top_route_6 D2     rpe_top    placement   -71.2    -1320     --        --           --       --          --
rpe_top_route_6 ab     rpe_top    clock tree  -47.2    -783      -31.8     --           --       --          --
rpe_top_route_6 ab     rpe_top    global rt   --       --        --        2,155        --       --          --
rpe_top_route_6 ac     rpe_top    clock tree  -84.1    -1115     +5.5      --           --       --          --
rpe_top_route_6 ac     rpe_top    global rt   --       --        --        2,150        --       --          --
rpe_top_route_6 ac     rpe_top    det. route  --       --        --        --           2,107    --          --
rpe_top_route_6 ac4    rpe_top    sign-off    -542.4   -47490    -27.3     --           --       --          --
rpe_top_route_6 E      rpe_top    clock tree  -56.1    -730      -7.5      --           --       --          --
rpe_top_route_6 E      rpe_top    global rt   --       --        --        31,409       --       --          --
rpe_top_route_6 F      rpe_top    clock tree  -85.7    -1089     -3.7      --           --       --          --
rpe_top_route_6 F      rpe_top    global rt   --       --        --        1,470        --       --          --
rpe_top_route_7 ad     rpe_top    det. route  --       --        --        --           5,416    --          --
rpe_top_route_7 ad     rpe_top    ECO (est.)  -121.0   -992      -2.5      --           --       --          --
rpe_top_route_7 fix    rpe_top    clock tree  -85.7    -1089     -3.7      --           --       --          --
rpe_top_route_8 ae     rpe_top    global rt   --       --        --        1,516        --       --          --
rpe_top_route_8 ae     rpe_top    det. route  --       --        --        --           44,815   --          --
rpe_top_route_8 ae     rpe_top    sign-off    -326.1   -17590    -28.6     --           --       --          --
rpe_top_route_9 af     rpe_slice  final       -7.8     -90       --        0            0        --          --
rpe_top_route_9 af     rpe_slice  sign-off    +22.8    0         +5.7      --           0        --          --
rpe_top_route_9 af     rpe_top    clock tree  -83.1    -1070     -5.3      --           --       --          --
rpe_top_route_9 af     rpe_top    global rt   --       --        --        1,261        --       --          --
rpe_top_route_9 af     rpe_top    det. route  --       --        --        --           293      --          --
rpe_top_route_9 af     rpe_top    sign-off    -142.2   -5603     -30.2     --           --       --          --
rpe_top_route_10 ag    rpe_slice  final       -7.8     -90       --        0            0        --          --
rpe_top_route_10 ag    rpe_slice  sign-off    +22.8    0         +5.7      --           0        --          --
rpe_top_route_10 ag    rpe_top    clock tree  -83.1    -1070     -5.3      --           --       --          --
rpe_top_route_10 ag    rpe_top    global rt   --       --        --        1,261        --       --          --
rpe_top_route_10 ag    rpe_top    det. route  --       --        --        --           293      --          --
rpe_top_route_10 ag    rpe_top    sign-off    -142.2   -5603     -30.2     --           --       --          --
rpe_top_route_10 s2    rpe_top    global rt   --       --        --        926          --       --          --
rpe_top_route_10 s1    rpe_top    global rt   --       --        --        748          --       --          --
rpe_top_route_10 s0    rpe_top    global rt   --       --        --        623          --       --          --
rpe_top_route_11 ah    rpe_top    clock tree  -83.1    -1070     -5.3      --           --       --          --
rpe_top_route_11 ah    rpe_top    global rt   --       --        --        748          --       --          --
rpe_top_route_11 ah    rpe_top    det. route  --       --        --        --           118      --          --
rpe_top_route_11 ai    rpe_top    sign-off    -85.4    -2750     -28.2     --           --       --          --
rpe_top_route_11 t1    rpe_top    clock tree  -54.2    -512      +7.2      --           --       --          --
rpe_top_route_11 t1    rpe_top    global rt   --       --        --        699          --       --          --
rpe_top_route_12 V1    rpe_top    global rt   --       --        --        103          --       --          --
rpe_top_route_12 V2    rpe_top    global rt   -112.9   -11340    -30.1     150          --       --          --
rpe_top_route_12 m30   rpe_top    clock tree  --       --        -80.4     --           --       --          --
rpe_top_route_12 ak    rpe_slice  final       -7.8     -90       --        0            0        --          --
rpe_top_route_12 ak    rpe_slice  sign-off    +22.8    0         +5.7      --           0        --          --
rpe_top_route_12 ak    rpe_top    clock tree  -83.1    -1070     -5.3      --           --       --          --
rpe_top_route_12 ak    rpe_top    global rt   -124.7   -6693     -27.1     172          --       --          --
rpe_top_route_12 ak    rpe_top    det. route  --       --        --        --           5,424    --          --
rpe_top_route_13 al    rpe_slice  clock tree  0.0      0         +9.7      --           --       --          --
rpe_top_route_13 al    rpe_slice  global rt   -8.9     -9        --        0            --       --          --
rpe_top_route_13 al    rpe_slice  final       +3.9     0         --        0            0        21,100      60%
rpe_top_route_13 al    rpe_slice  sign-off    +4.3     0         -3.1      --           0        21,100      60%
rpe_top_route_13 al    rpe_top    clock tree  -86.7    -1099     +2.7      --           --       --          --
rpe_top_route_13 al    rpe_top    global rt   --       --        --        185          --       --          --
rpe_top_route_14 am    rpe_top    det. route  --       --        --        --           8        --          --
rpe_top_route_14 am    rpe_top    final       -210.4   -4420     -45.3     --           --       --          --
rpe_top_route_14 am    rpe_top    sign-off    -210.4   -3717     -35.6     --           fail       --          --
rpe_top_route_15 an    rpe_slice  clock tree  0.0      0         +9.8      --           --       --          --
rpe_top_route_15 an    rpe_slice  global rt   --       --        --        0            --       --          --
rpe_top_route_15 an    rpe_slice  final       +26.9    0         +0.1      0            0        21,217      60%
rpe_top_route_15 an    rpe_slice  sign-off    +26.9    0         +0.08     --           0        21,217      60%
rpe_top_route_15 an    rpe_top    clock tree  -81.8    -1466     -24.8     --           --       --          --
rpe_top_route_15 an    rpe_top    global rt   -84.3    -1102     -5.9      306          --       --          --
rpe_top_route_15 an    rpe_top    det. route  --       --        --        --           14       --          --
rpe_top_route_15 an    rpe_top    final       -105.4   -1521     -17.3     --           --       --          --
rpe_top_route_15 an    rpe_top    sign-off    -84.2    -840      -12.9     --           0        --          --
rpe_top_route_16 ao    rpe_top    ECO route   --       --        --        --           stopped  --          --
rpe_top_route_17 ap    rpe_slice  final       +26.9    0         +0.1      --           0        --          --
rpe_top_route_17 ap    rpe_slice  sign-off    +26.9    0         +0.08     --           0        --          --
rpe_top_route_17 ap1   rpe_top    global rt   --       --        --        327          --       --          --
rpe_top_route_17 ap    rpe_top    clock tree  -82.0    -1312     -23.4     --           --       --          --
rpe_top_route_17 ap    rpe_top    global rt   -67.3    -1169     -39.0     323          --       --          --
rpe_top_route_18 aq    rpe_slice  final       +26.9    0         +0.1      --           0        --          --
rpe_top_route_18 aq    rpe_top    clock tree  -82.0    -1312     -23.4     --           --       --          --
rpe_top_route_18 aq    rpe_top    global rt   -67.3    -1169     -39.0     323          --       --          --
rpe_top_route_18 aq    rpe_top    det. route  --       --        --        --           21       --          --
rpe_top_route_18 aq    rpe_top    final       -101.3   -1982     -24.0     --           --       --          --
rpe_top_route_19 ar    rpe_slice  sign-off    +26.9    0         +0.08     --           0        --          --
rpe_top_route_19 ar    rpe_top    global rt   -67.3    -1169     -39.0     323          --       --          --
rpe_top_route_19 ar    rpe_top    det. route  --       --        --        --           0        --          --
rpe_top_route_19 ar    rpe_top    final       -101.3   -1915     -25.6     --           --       --          --
rpe_top_route_19 ar    rpe_top    sign-off    -73.4    -935      -41.6     --           0        --          --
=====================  =========  ==========  =======  ========  ========  ===========  =======  ==========  ======
