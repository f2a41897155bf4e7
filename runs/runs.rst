Runs
====

Every run that reached a stage or decided something is listed here. Slack
is at the slow corner (SS) with 5% derates on cells and nets, 10% on the
SRAM macros and 30 ps setup uncertainty; before clock tree synthesis the
clocks are ideal, so hold is not judged. Overflow is the global router's,
and no run has reached global routing yet. Area is the standard-cell area
with taps, macros apart.

Placement runs
--------------

===  ==========  =======================  ===========  ======  =====  ====  ========  ===  ============  ========
run  level       commit                   stage        WNS     TNS    hold  overflow  DRC  cells         area um2
===  ==========  =======================  ===========  ======  =====  ====  ========  ===  ============  ========
P1   ebr_bank    before 6039a26, depth 8  placement    +38     0      n/a   n/a       n/a  28,369        3,903
P2   ebr_bank    before 6039a26, depth 4  placement    +30     0      n/a   n/a       n/a  21,847        3,093
P3   ebr_bank    6039a26 (depth 4)        placement    +55     0      n/a   n/a       n/a  21,490        3,292
P4   ebr_repl    6039a26                  placement    +196    0      n/a   n/a       n/a  5,770         872
P5   ebr_top     6039a26                  placement    -217    -64.3  n/a   n/a       n/a  see record    n/a
P6   ebr_top     5b66c36                  placement    -108    -6.5   n/a   n/a       n/a  37,133        6,135
P7   ebr_top     see record               placement    -29.6   -0.06  n/a   n/a       n/a  37,134        n/a
===  ==========  =======================  ===========  ======  =====  ====  ========  ===  ============  ========

WNS in ps and TNS in ns for the top, ps elsewhere. P1 and P2 ran on working copies of the bank RTL before
its depth was committed. P3 and P4 rebuild from commit 6039a26 with
``make bank-place`` and ``make repl-place``. P5 and P6 place the top on
the views of P3 and P4; its scan stitching script was still being revised
during P6, so ``make top-place`` at a later commit may differ slightly.

Clock tree and routing runs
---------------------------

Slack in ps from the flow's own timing at the slow corner, from the clock
tree on with propagated clocks; hold is the worst over the slow and fast
corners that the repairs saw. DRC is the detailed router's count.

===  ==========  ==========  ===========  ======  =====  =====  ========  ===  ============  ========
run  level       commit      stage        WNS     TNS    hold   overflow  DRC  cells         area um2
===  ==========  ==========  ===========  ======  =====  =====  ========  ===  ============  ========
R1   ebr_bank    working     clock tree   -19.0   -0.02  +9.3   n/a       n/a  22,366        n/a
R2   ebr_bank    18f3ba6     clock tree   +23.9   0      +10    n/a       n/a  22,215        3,383
R2   ebr_bank    18f3ba6     global rte   +6.6    0      +9.5   0         n/a  22,345        3,395
R2   ebr_bank    18f3ba6     routed       n/a     n/a    n/a    0         0    22,345        3,395
R3   ebr_repl    18f3ba6     clock tree   +177.7  0      +10    n/a       n/a  6,124         914
R3   ebr_repl    18f3ba6     global rte   +175.3  0      +10    0         n/a  6,158         917
R3   ebr_repl    18f3ba6     routed       n/a     n/a    n/a    0         0    6,158         917
P8   ebr_top     18f3ba6     placement    -29.6   -0.06  n/a    n/a       n/a  37,134        6,144
T1   ebr_top     6dae791     clock tree   -318.5  -110   +9.2   n/a       n/a  40,669        6,564
T1   ebr_top     5704e52     global rte   n/a     n/a    n/a    147,708   n/a  40,669        6,564
T2   ebr_top     5e9944a     global rte   n/a     n/a    n/a    63,916    n/a  see record    n/a
R4   ebr_bank    909bb2d     clock tree   +25.5   0      +10    n/a       n/a  22,177        3,380
R4   ebr_bank    909bb2d     global rte   +7.8    0      +10    0         n/a  22,695        3,466
R4   ebr_bank    909bb2d     routed       n/a     n/a    n/a    0         0    22,695        3,466
R5   ebr_repl    909bb2d     clock tree   +173.2  0      +10    n/a       n/a  6,117         914
R5   ebr_repl    909bb2d     global rte   +152.8  0      +8.9   0         n/a  6,151         917
R5   ebr_repl    909bb2d     routed       n/a     n/a    n/a    0         0    6,151         917
R6   ebr_bank    see record  repair, rte  n/a     n/a    n/a    n/a       0    22,700        n/a
P9   ebr_top     909bb2d     placement    -42.6   -3.3   n/a    n/a       n/a  37,198        6,147
T3   ebr_top     5c259d7     clock tree   -273.2  -57    +8.8   n/a       n/a  41,091        6,589
T3   ebr_top     dcc08af     global rte   -517.5  -379   -54    1,727     n/a  41,091        6,589
T3   ebr_top     dcc08af     routed       n/a     n/a    n/a    1,727     0    41,091        6,589
R7   ebr_bank    81e732d     repair, rte  n/a     n/a    n/a    n/a       0    22,721        n/a
T4   ebr_top     94bb781     clock tree   -191.9  -119   +6.7   n/a       n/a  43,041        6,786
T5   ebr_top     67fccb0     clock tree   -273.2  -119   +6.7   n/a       n/a  43,025        6,785
T6   ebr_top     see record  clock tree   -273.2  -34    +8.8   n/a       n/a  42,685        6,689
T7   ebr_top     d92ec9b     clock tree   -273.2  -34    +8.8   n/a       n/a  42,685        6,689
T7   ebr_top     d92ec9b     global rte   -356.8  -246   -13.5  1,670     n/a  43,923        6,993
T7   ebr_top     075198e     routed       n/a     n/a    n/a    1,670     0    43,923        6,993
T7   ebr_top     075198e     final        +46.2   0      -123   n/a       n/a  see record    n/a
R8   ebr_bank    4f0d2ed     repair, rte  n/a     n/a    n/a    n/a       0    see record    n/a
T8   ebr_top     3e5ccd5     placement    -140.4  -0.9   n/a    n/a       n/a  see record    n/a
T8   ebr_top     3e5ccd5     clock tree   -298.6  -6.8   +9.4   n/a       n/a  39,956        6,543
T8   ebr_top     3e5ccd5     global rte   -405.5  -93    +2.2   342       n/a  41,977        6,966
T8r  ebr_top     see record  global rte   -135.5  -0.4   -23.6  n/a       n/a  see record    n/a
T9a  ebr_top     see record  global plc   -764.6  -148   n/a    n/a       n/a  see record    n/a
T9   ebr_top     f890883     global plc   -166.8  -1.3   n/a    n/a       n/a  see record    n/a
T9   ebr_top     f890883     placement    -140.4  -0.9   n/a    n/a       n/a  see record    n/a
T9   ebr_top     f890883     clock tree   -298.6  -6.8   +9.4   n/a       n/a  39,956        6,543
T10  ebr_top     19f4145     global plc   -209.3  -0.9   n/a    n/a       n/a  see record    n/a
T10  ebr_top     19f4145     placement    -106.0  -0.7   n/a    n/a       n/a  see record    n/a
T10  ebr_top     19f4145     clock tree   -154.1  -7.7   +8.8   n/a       n/a  40,138        6,521
T9   ebr_top     f890883     global rte   -370.9  -4.5   n/a    5,227     n/a  see record    n/a
T11  ebr_top     40f00b7     clock tree   -147.0  -4.7   +8.9   n/a       n/a  39,517        6,466
T11  ebr_top     8b6cc5c     global rte   -236.4  -0.3   -4.0   8,299     n/a  40,001        6,545
T11  ebr_top     8b6cc5c     routed       n/a     n/a    n/a    8,299     0    40,001        6,545
T11  ebr_top     8b6cc5c     final        -115.0  -0.8   -23.3  n/a       n/a  see record    n/a
R9   ebr_bank    0a0a73a     slew eco     +8.0    0      +8.2   n/a       0    see record    n/a
R10  ebr_bank    3ad267b     slew eco     +8.0    0      +8.2   n/a       0    see record    n/a
T12  ebr_top     6e36f4a     clock tree   -147.0  -4.7   +9.0   n/a       n/a  39,608        6,492
T12  ebr_top     see record  global rte   -268.6  -0.3   +1.1   8,237     n/a  40,792        6,740
T13  ebr_top     f7aeacf     global rte   -114.4  -0.1   -7.9   8,237     n/a  40,803        6,741
T13  ebr_top     f7aeacf     routed       n/a     n/a    n/a    8,237     0    40,803        6,741
T13  ebr_top     f7aeacf     final        -37.7   -0.2   +14.6  n/a       n/a  see record    n/a
R11  ebr_repl    41cccc1     clock tree   +169.6  0      +10    n/a       n/a  6,131         916
R11  ebr_repl    41cccc1     global rte   +158.6  0      +10.0  0         n/a  6,186         922
R11  ebr_repl    41cccc1     routed       n/a     n/a    n/a    0         0    6,186         922
G1   ebr_top     f2396cc     global rte   n/a     n/a    n/a    8,237     n/a  see record    n/a
G2   ebr_top     see record  global rte   n/a     n/a    n/a    7,738     n/a  see record    n/a
G3   ebr_top     see record  global rte   n/a     n/a    n/a    0         n/a  see record    n/a
G4   ebr_top     see record  global rte   n/a     n/a    n/a    7,801     n/a  see record    n/a
G6   ebr_top     see record  global rte   n/a     n/a    n/a    8,237     n/a  see record    n/a
G7   ebr_top     see record  global rte   n/a     n/a    n/a    37        n/a  see record    n/a
G5   ebr_top     efa48ce     global rte   -5.0    -0.0   +3.8   0         n/a  40,454        6,633
C1   ebr_top     see record  clock tree   -235.1  -8.5   +8.6   n/a       n/a  41,051        6,626
P10  ebr_top     see record  placement    -106.0  -0.7   n/a    n/a       n/a  36,718        6,131
C2   ebr_top     see record  clock tree   -172.8  -4.5   +8.5   n/a       n/a  40,777        6,606
T14  ebr_top     f386650     global plc   -88.0   -0.3   n/a    n/a       n/a  see record    n/a
T14  ebr_top     1ee57d7     placement    -56.5   -0.1   n/a    n/a       n/a  36,643        6,159
C3   ebr_top     f386650     clock tree   -217.4  -27.6  +8.9   n/a       n/a  40,246        6,584
T14  ebr_top     5b56231     clock tree   -139.0  -6.5   +8.9   n/a       n/a  40,218        6,580
T14  ebr_top     5b56231     global rte   0.0     0      +10.0  0         n/a  40,832        6,683
E1   ebr_top     see record  eco route    n/a     n/a    n/a    n/a       n/a  see record    n/a
E2   ebr_top     89375de     eco final    -37.6   -0.2   -16.6  n/a       0    see record    n/a
T14  ebr_top     5b56231     routed       n/a     n/a    n/a    0         0    40,832        6,683
T14  ebr_top     40ff569     repair       -77.3   -3.8   -24.9  n/a       11   see record    n/a
T14  ebr_top     f73abf4     clean-up     n/a     n/a    n/a    n/a       0    see record    n/a
T14  ebr_top     f73abf4     final        -77.5   -4.3   +5.2   n/a       n/a  see record    n/a
T15  ebr_top     cb3239a     repair       -77.3   -3.8   -24.9  n/a       10   see record    n/a
T15  ebr_top     cb3239a     clean-up     n/a     n/a    n/a    n/a       0    see record    n/a
T15  ebr_top     cb3239a     final        -66.0   -0.5   +4.8   n/a       n/a  see record    n/a
E3   ebr_top     cb3239a     eco final    -63.2   -0.4   -0.7   n/a       3    see record    n/a
T16  ebr_top     3042466     placement    -86.3   -0.7   n/a    n/a       n/a  36,608        6,155
T16  ebr_top     ab62051     clock tree   -182.0  -8.7   +8.8   n/a       n/a  40,386        6,598
T16  ebr_top     ab62051     global rte   +20.0   0      +3.1   0         n/a  40,966        6,697
T16  ebr_top     ab62051     routed       n/a     n/a    n/a    0         0    40,966        6,697
T16  ebr_top     ab62051     repair       -35.1   -0.6   -30.5  n/a       20   see record    n/a
T16  ebr_top     ab62051     clean-up     n/a     n/a    n/a    n/a       1    see record    n/a
T16  ebr_top     ab62051     final        -78.3   -1.5   -9.0   n/a       n/a  see record    n/a
E4   ebr_top     9949918     eco final    -76.2   -1.2   -8.9   n/a       0    see record    n/a
T17  ebr_top     19e827a     fix          -78.3   -1.5   -9.0   n/a       61   see record    n/a
T17  ebr_top     19e827a     fix clean    n/a     n/a    n/a    n/a       0    see record    n/a
T17  ebr_top     19e827a     final        -37.6   -0.1   -0.1   n/a       n/a  see record    n/a
E5   ebr_top     19e827a     eco final    -37.6   -0.0   -1.2   n/a       0    see record    n/a
T18  ebr_top     dd0c3cf     fix second   -37.6   -0.1   -0.1   n/a       21   see record    n/a
T19  ebr_top     01861a5     repair       -35.1   -0.6   -30.5  n/a       14   see record    n/a
T19  ebr_top     01861a5     clean-up     n/a     n/a    n/a    n/a       0    see record    n/a
T19  ebr_top     01861a5     fix          -79.1   -1.6   -8.9   n/a       59   see record    n/a
T19  ebr_top     01861a5     fix clean    n/a     n/a    n/a    n/a       0    see record    n/a
T19  ebr_top     01861a5     fix second   -38.1   -0.0   -1.2   n/a       20   see record    n/a
T19  ebr_top     01861a5     2nd clean    n/a     n/a    n/a    n/a       1    see record    n/a
T19  ebr_top     01861a5     final        +10.6   0      +3.3   n/a       n/a  see record    n/a
T20  ebr_top     3146ac5     check        n/a     n/a    n/a    n/a       979  see record    n/a
T20  ebr_top     3146ac5     check clean  n/a     n/a    n/a    n/a       16   see record    n/a
T20  ebr_top     c46f558     2nd clean    n/a     n/a    n/a    n/a       0    see record    n/a
T20  ebr_top     c46f558     final        -3.2    n/a    -5.0   n/a       n/a  see record    n/a
T21  ebr_top     ccb9df9     check clean  n/a     n/a    n/a    n/a       16   see record    n/a
E6h  ebr_top     3146ac5     eco hold     +10.6   0      +5.0   n/a       0    see record    n/a
R12  ebr_repl    b2433f0     final        +175.9  0      +4.8   0         0    n/a           883
R13  ebr_bank    b2433f0     slew eco     -34.9   -375   +8.3   0         0    n/a           n/a
T22  ebr_top     3234048     placement    -43.0   -1.2   n/a    n/a       n/a  n/a           n/a
R14  ebr_bank    29ede1c     repair       -21.4   n/a    +7.8   n/a       0    n/a           n/a
R14  ebr_bank    29ede1c     slew eco     -1.0    n/a    +7.9   n/a       0    n/a           n/a
R14  ebr_bank    29ede1c     final        +4.5    0      +7.9   0         0    n/a           n/a
G8   ebr_top     see record  global rte   +19.7   0      -37.1  41        n/a  42,017        6,840
R15  ebr_bank    dad4cc1     slew eco     -5.4    n/a    +8.4   n/a       0    n/a           n/a
R15  ebr_bank    dad4cc1     final        +6.0    0      +8.4   0         0    n/a           n/a
T23  ebr_top     dad4cc1     placement    -81.6   -0.8   n/a    n/a       n/a  37,073        6,243
T23  ebr_top     dad4cc1     clock tree   -230.1  -7.6   -31.2  n/a       n/a  41,343        6,724
T23  ebr_top     dad4cc1     global rte   +19.8   0      -47.6  2         n/a  42,254        6,872
T23  ebr_top     dad4cc1     routed       n/a     n/a    n/a    2         0    42,254        6,872
T23  ebr_top     dad4cc1     repair       -6.7    -0.0   -40.6  n/a       32   see record    n/a
T23  ebr_top     dad4cc1     clean-up     n/a     n/a    n/a    n/a       3    see record    n/a
T23  ebr_top     dad4cc1     fix          -127.7  -3.9   -16.0  n/a       17   see record    n/a
T23  ebr_top     dad4cc1     fix clean    n/a     n/a    n/a    n/a       0    see record    n/a
T23  ebr_top     dad4cc1     fix second   -10.6   -0.0   -14.8  n/a       24   see record    n/a
T23  ebr_top     dad4cc1     2nd clean    n/a     n/a    n/a    n/a       0    see record    n/a
T23  ebr_top     dad4cc1     check        n/a     n/a    n/a    n/a       751  see record    n/a
T23  ebr_top     dad4cc1     check clean  n/a     n/a    n/a    n/a       23   see record    n/a
T23  ebr_top     dad4cc1     2nd check c  n/a     n/a    n/a    n/a       0    see record    n/a
T23  ebr_top     dad4cc1     final        -33.0   -0.3   -16.5  n/a       n/a  see record    n/a
E7   ebr_top     dad4cc1     eco final    -33.0   n/a    -15.1  n/a       0    see record    n/a
T24  ebr_top     acd2f40     port skew    n/a     n/a    n/a    n/a       0    see record    n/a
T24  ebr_top     acd2f40     hold         n/a     n/a    -32.6  n/a       14   see record    n/a
T24  ebr_top     acd2f40     hold clean   n/a     n/a    n/a    n/a       0    see record    n/a
T24  ebr_top     acd2f40     final        -34.5   -0.3   -15.1  n/a       n/a  see record    n/a
E8   ebr_top     see record  eco final    -34.5   n/a    -15.1  n/a       0    see record    n/a
R16  ebr_repl    7b66a13     final        +175.8  0      +4.9   0         0    n/a           883
R17  ebr_bank    7b66a13     slew eco     -5.4    n/a    +8.4   n/a       0    n/a           n/a
R17  ebr_bank    7b66a13     final        +6.0    0      +8.4   0         0    n/a           n/a
T25  ebr_top     7b66a13     placement    -81.6   -0.8   n/a    n/a       n/a  37,073        6,243
C4   ebr_top     see record  clock tree   -228.5  -6.9   +10.0  n/a       n/a  see record    n/a
C5   ebr_top     see record  clock tree   -228.4  -7.2   +7.9   n/a       n/a  see record    n/a
C6   ebr_top     see record  clock tree   -245.7  -7.8   +7.9   n/a       n/a  see record    n/a
C7   ebr_top     see record  clock tree   -232.0  -5.2   +9.9   n/a       n/a  see record    n/a
C8   ebr_top     see record  clock tree   -228.5  -5.0   +9.9   n/a       n/a  see record    n/a
C9   ebr_top     see record  clock tree   -228.5  -5.0   +9.9   n/a       n/a  see record    n/a
T25  ebr_top     06b0cd7     clock tree   -228.6  -5.1   -20.7  n/a       n/a  41,008        6,691
T25  ebr_top     06b0cd7     global rte   +30.4   0      -42.5  18        n/a  41,665        6,809
C10  ebr_top     see record  clock tree   n/a     n/a    n/a    n/a       n/a  see record    n/a
C11  ebr_top     7b1a897     clock tree   -228.6  -5.1   -20.7  n/a       n/a  see record    n/a
T26  ebr_top     7b1a897     clock tree   -228.6  -5.1   -20.7  n/a       n/a  41,005        6,690
T26  ebr_top     7b1a897     global rte   -22.5   -0.0   -45.0  5         n/a  41,773        6,827
===  ==========  ==========  ===========  ======  =====  =====  ========  ===  ============  ========

R1 put the SRAM clock pins on leaf nets (``runs/route_first.rst``). R2 and
R3 are the partitions of every later sign-off run; their databases were
rebuilt unchanged from the same routed stage after the filler script
changed. P8 repeats P7 after the scan stitching fix (the top's TNS in ns),
T1's figures are the flow's at the slow corner with propagated clocks, and
its global routing was stopped with the overflow of its first pass
(``runs/top_route_first.rst``). T2 is an experiment on scratch copies with
M6 open over the partitions between their shapes, globally routed at
placement with no extra pass; its abstracts are not made by the flow.
R4 and R5 route the partitions' signals on M2 to M5 and leave M6 to their
straps; P9 and T3 place and route the top on their views
(``runs/top_route_second.rst``). R6 is the bank's repair stage on R4's
routed database, with every signal net routed again; the top's T3 was
built on the bank views of R4, before R6. T3's global route figures are
the flow's estimate after routing, with no repair at that stage. Its
detailed routing ended with no violation after seven passes (2 h 10 min),
and its final database and GDS were written by hand with the flow's
scripts, since the bank's views had changed under the make targets.
R7 is the bank's repair stage again with a 25% slew margin. T4 to T7 build
the top's tree on R7's views with the useful-skew step in three versions
(``runs/top_signoff_first.rst``); T6 ran the script of T7 on a scratch copy
at 4 threads, and T7 ran it through ``make`` at 8 threads with the same
figures. T7's detailed route and final stage continued from that global
route through ``make`` at 075198e; the final stage's report extracts only
the slow corner, and its cell count includes fillers. R8 is the bank's
repair stage on R7's routed database with the delay cells freed only for
hold repair. T8 is the top on the request crossbar's change (RTL of
3e5ccd5, scripts of 075198e), on R7's views, stopped at global route
(``runs/top_signoff_second.rst``). T8r is a setup repair on a copy of
T8's global-route database, and T9a the top with the channels between the
banks blocked, stopped when legalization failed. T9 is the top on
abstracts that block the partitions' signal layers over their whole
outline, on R8's and R5's views, with setup repair at global route.
T10 is the top on the RTL of 19f4145, whose coding keeps the RTL's
registers through synthesis, on T9's scripts; its global route was
stopped for T11. T11 is T10's placement with the clock tree of 40f00b7
and the global route of 8b6cc5c (``runs/top_route_third.rst``). T9's
global route figures are those after its setup repair; it was stopped in
hold repair. The overflow of T9 and T11 is that of the first pass.
T11's detailed route and final stage ran from that global route in its
build, the commands of 8b6cc5c's stages at 12 threads, on the bank of R8
and the replication partition of R5; its final row gives slack read back
from the final stage's SPEF (the stage's own report leaves its extraction
out) and equals sign-off's S19 at SS. R9 is the bank's slew stage on R8's
repair stage, whose database lost the router's patches, and R10 the same
stage with the database written before its closing extraction
(``runs/top_signoff_third.rst``). T12 is T11's placement with the clock
tree of 6e36f4a on the views of R10 and R5 with their new input slew
limits; its global-route row is the stage of 6e36f4a with a hold margin
of 10 ps (the stage's 30 ps, and 20 ps, ran for hours in hold repair and
were stopped). T13 is T12's clock tree with the global route of f7aeacf,
routed in detail and finished with the stages of f7aeacf; its final row
is the final stage's own report on its SPEF, at the slow corner only
(``runs/top_signoff_fourth.rst``). R11 is the replication partition on a
2:1 die, the aspect ratio now applying to the die
(``runs/repl_outline.rst``). G1 to G7 are global routes of T13's clock
tree on scratch copies at four threads; all but G5 stop after the first
pass with no repair (``runs/top_overflow.rst``). C1 is a working copy of
f386650's tree without its giving back of delay cells, its test_mode
buffer and its enable flop moves, on T11's placement and on views read
back from their SPEF, and C2 the tree of f386650 without its enable
flop moves, on P10. P10 is T11's global placement stitched with a working
copy of 1ee57d7 whose chain heads came from the chain's own slice.
T14 is the top from its floorplan on the views of R10 and R11 written by
a1a553c, each stage run by hand at the commit named, at eight threads
(twelve for its detailed route); C3 is its tree with the enable flops
moved beside their gates, the divider flop included
(``runs/top_signoff_fifth.rst``). E1 and E2 are the ECO revision's stage
on T13's routed database; E1, a working copy, was killed in its detailed
route, and E2's hold is the worse of the slow and fast corners on the
flow's extraction (``runs/eco_first.rst``). T14's routed row is its
detailed route from the global route above; its repair rows give the
slack that the repair stage read on the extracted route before its
repairs, and the shorts that its route left, and its final row is the
final stage's report after the clean-up stage. T15 is T14's detailed
route with the repair stage of cb3239a, which repairs setup by threshold
swaps alone (``runs/top_repair_first.rst``). E3 is the ECO stage of
cb3239a on T15; its hold is the worse of the slow and fast corners on the
flow's extraction, and its DRC count the shorts that its route left.
T16 is the top from its netlist, built by ``make top-final`` on the views
of R10 and R11 with the scan chains entering the partitions from the scan
ports again; its stages from the clock tree on ran at ab62051, which
changes none of the files that the earlier stages read
(``runs/top_scan_entry.rst``). Its repair row is the slack that the
repair stage read before its repairs and the violations that its route
left; the clean-up left one M3 spacing violation, and the final row is
the final stage's report at SS (hold at FF). E4 is the ECO stage of
9949918 on T16, with its marker clean-up in a session of its own; its
hold is the worse of the slow and fast corners on the flow's extraction.
T17 is T16's cleaned route given the post-route fix stage of 19e827a and
its clean-up; its fix row is the slack that the stage read before its
edits and the violations that its route left (``runs/top_fix_first.rst``).
E5 is the ECO stage of 19e827a on T17; its TNS is -0.048 ns.
T18 is the second fix stage of dd0c3cf on T17's cleaned route; it stopped
with DRT-0218 in its in-session clean-up and saved no database. T19
rebuilds T16's routed database (``5_2_route``) through every later stage
with the flow of 01861a5, whose repair and fix stages extract apart and
keep the router's patches; its fix-stage rows are the slack read before
the edits and the markers that the route left (``runs/top_fix_second.rst``).
T20 and T21 are T19's build through the whole-die check and its
clean-ups, and E6h the ECO's hold repair tried on E6
(``runs/top_route_check.rst``). The builds up to T21 were lost with the
machine. R12 and R13 are the partitions rebuilt from synthesis by ``make
repl-final`` and ``make bank-final`` at six threads, the bank with the
pending-write buffer of b2433f0, and T22 the top by ``make top-place`` on
their placed views, with the reorder stage of d438f7b and the register
port budgets of 0ab2e56.

Sign-off runs
-------------

===  ==========  ============================  =================================================
run  level       verdict                       notes
===  ==========  ============================  =================================================
S1   ebr_repl    FAIL (equiv, rtl, record)     scan not yet listed under ``[[inserted]]``
S2   ebr_repl    PASS, 27 checks               setup +212 ps, hold +8 ps, drop within 1%
S3   ebr_bank    FAIL (electrical)             slew 0.477 ns on 78 SE pins; setup +0.5 ps,
                                               hold +6.8 ps
S4   ebr_bank    OPEN (electrical pending)     the same databases as S3, pending list written
S5   ebr_repl    PASS, 27 checks               rebuilt final database, same figures as S2
S6   ebr_repl    PASS, 27 checks               R5; setup +174 ps, hold +8.2 ps (recorded)
S7   ebr_bank    FAIL (slack), electrical      R4; setup -29.1 ps on 10 endpoints, slew 0.3222 ns
                 open                          on 3 pins (recorded)
S8   ebr_bank    OPEN (electrical pending)     R6; setup +11.4 ps, hold +7.6 ps; slew 0.3293 ns
                                               on 8 pins at SS, 0.3346 ns at FF (recorded)
S9   ebr_bank    FAIL (slack)                  R7; setup -15.2 ps on 17 endpoints, hold +7.7 ps,
                                               slew met; the electrical row was stale (recorded)
S10  ebr_top     stopped, see record           T3, both modes; rtl, lvs (3 shorts), macros and
                                               structure failed; DRC not finished
S11  ebr_top     structure passes; the rest    T3, the checks that S10 had not reported, DRC
                 unreported at the stop        left out (``--only``); STA reports: setup
                                               -462.6 ps at SS, hold -44.7 ps at FF
S12  ebr_bank    FAIL (electrical; slack only  R8; setup +6.3 ps, hold +7.6 ps; slew 0.3276 ns
                 on a stale pending row)       on 1 pin at SS (recorded)
S13  ebr_top     see record                    T7, both modes, every check; unfinished when
                                               recorded here, so not in runs/signoff.csv
S14  ebr_top     stopped, no verdict           T7, S13's unprinted checks with ``--only``;
                                               stopped for memory
S15  ebr_top     PARTIAL, 5 passed (early)     T11's global route, ``--early``: lock, placement
                                               (taps), exceptions, constrained and sdc pass
S16  ebr_repl    PASS, 28 checks               R5 again with ``signoff`` 1.6d; setup +174 ps,
                                               hold +8.2 ps
S17  ebr_bank    OPEN (electrical pending)     R8 with ``signoff`` 1.6d, the bank of T11's
                                               sign-off; slew as in S12, the rest passes
S18  ebr_bank    stopped after 25 checks       R9: electrical and slack pass; routing and lvs
                                               fail on the lost patches (see record)
S19  ebr_top     see record                    T11 with R8 and R5, both modes, every check
S20  ebr_bank    PASS, 28 checks               R10; setup +8.0 ps, hold +8.2 ps, electrical met
S21  ebr_top     FAIL (macros on a stale row;  T11, S19's unprinted checks with ``--only``:
                 goals and record error)       routing and ir pass, levels open (S17)
S22  ebr_top     PARTIAL, bench and goals      T11's configuration, ``--only bench,goals``
                 pass
S23  ebr_repl    PASS, 28 checks               R11; setup +175.8 ps, hold +4.8 ps (recorded)
S24  ebr_top     see record                    T13 with R10 and R5, both modes, in parts:
                                               19 checks pass; slack, clocks, electrical and
                                               record open; routing, drc and the grid, power,
                                               ir, macros and lvs checks stopped for memory
S25  ebr_top     FAIL (frozen placement)       ECO revision E2, ``--only frozen`` with
                                               placement kept; 37 moved cells
S26  ebr_top     PARTIAL, frozen passes        ECO revision E2; 97 added, 177 resized, 37
                                               moved (311)
S27  ebr_top     FAIL (slack, clocks,          ECO revision E2; the base's paths only: setup
                 electrical)                   -37.6 ps, hold -16.6 ps; sdc and constrained
                                               pass
S28  ebr_top     stopped, no verdict           ECO revision E2, lvs, at 27.9 GB after 40
                                               minutes
S29  ebr_top     FAIL (levels, goals), open    T14, timing parts: setup -77.5 ps (func, SS),
                 (slack, clocks, electrical)   shift hold -5.5 ps, 6 slew pins, port skew
                                               66.5 ps, clock slew 81.0 ps; levels and goals
                                               not judgeable in that run
S30  ebr_top     FAIL (equiv, rtl), open       T15, two parts: setup -66.0 ps (func, SS),
                 (slack, clocks, electrical)   shift hold -6.0 ps, 6 slew pins, port skew
                                               67.3 ps, clock slew 81.0 ps;
                                               bank scan inputs differ from the RTL
S31  ebr_top     PARTIAL, frozen passes        ECO revision E3 on T15; 110 added, 264
                                               resized, 31 moved (405 of 1,500)
S32  ebr_top     FAIL (pending rows only)      probe: T15 with the 16 bank scan inputs
                                               connected to the scan ports again, ``--only
                                               rtl,equiv``; every item passes but the rows
                                               of ``signoff/pending`` under which nothing
                                               fails
S33  ebr_top     FAIL (slack, clocks,          T16 at 1fc12f9, two parts: setup -78.3 ps
                 electrical, goals)            (func, SS, 55 endpoints), hold -8.9 ps (func
                                               and shift, FF), 3 slew pins, clock pin slew
                                               107.3 ps at TT; equiv, rtl and port skew
                                               pass; goals lack the bench's figures
S34  ebr_top     FAIL (goals), open            T17 at 19e827a, two parts: setup -37.6 ps
                 (slack, clocks)               (func, SS, 4 endpoints), hold -0.14 ps (FF,
                                               one endpoint), clock pin slew 107.3 ps at TT;
                                               electrical passes, its pending row removed;
                                               goals lack the bench's figures; grid and
                                               macros pass (third part); routing was
                                               stopped with no verdict
S35  ebr_top     FAIL (clocks), open (slack)   ECO revision E5 on T17, timing checks and
                                               frozen: setup -37.6 ps (the base's), hold
                                               -1.2 ps (FF, 3 egress scan paths), clock
                                               pin slew 107.3 ps; frozen and electrical
                                               pass; 612 cells of 1,500
S36  ebr_top     FAIL (routing; slack and      T19 at 01861a5, two parts side by side: the
                 clocks on pending rows only)  timing checks (4,228 s, 11.6 GB) pass: setup
                                               +10.6 ps (func, SS), hold +3.2 ps (FF), clock
                                               pin slew and port skew; slack and clocks fail
                                               only on their pending rows, now removed;
                                               placement, grid and macros pass; routing
                                               fails: 371 spacing violations, no open or
                                               short
S37  ebr_top     stopped, no verdict           T19, drc at 4 jobs: 24 of 529 windows in
                                               about 70 minutes (``top_route_check.rst``)
S38  ebr_top     stopped, no verdict           T20, layout part at 3 jobs: routing stopped
                                               for memory after three strips with 20, 4
                                               and 100 markers
S39  ebr_repl    PASS, 29 checks               R12 (4 jobs, 630 s): setup +175.9 ps, hold
                                               +4.8 ps, the figures of S23 on R11
S40  ebr_bank    FAIL (slack)                  R13 (3 jobs): setup -34.9 ps at SS on 18
                                               entry_inject endpoints, hold +8.3 ps (FF);
                                               every other check that had finished at
                                               1,353 s passes; stopped after that, drc,
                                               gatesim and mutants with no verdict
S41  ebr_bank    FAIL (electrical, record)     R14 (3 jobs, 1,737 s): setup +4.5 ps, hold +7.9
                                               ps; 8 pins on one net over the slew limit at
                                               FF, 0.3288 ns against 0.32; wire length 4.7%
                                               over the recorded figure; slack failed only
                                               on its pending row, now removed
S42  ebr_bank    FAIL (electrical, its pending  R15 (3 jobs, 1,594 s, ``--record``): setup
                 row only)                     +6.0 ps, hold +8.4 ps, no slew miss; figures
                                               written to ``runs/signoff.csv``
S43  ebr_bank    PASS, 29 checks               R15 (3 jobs, 1,715 s): setup +6.0 ps, hold
                                               +8.4 ps, record within 2% of S42's figures
S44  ebr_top     FAIL (slack, clocks)          T23 at dad4cc1, ``--only timing -j 4`` (3,987
                                               s): setup +4.0 ps (SS), hold -16.5 ps (FF,
                                               func and shift, 12 endpoints), port skew
                                               55.4 ps (SS) and 53.6 ps (FF) against 50 ps;
                                               register ports against ``reg_clk`` at its
                                               pin: setup +14.2 ps (``s_axil_arready``),
                                               hold +228.1 ps; sdc, electrical,
                                               parasitics, corners, exceptions and
                                               constrained pass
S45  ebr_top     PARTIAL, 3 passed             T23, ``--only placement,macros,grid -j 3``
                                               (1,308 s)
S46  ebr_top     FAIL (pending row only)       ECO revision E7 on T23, ``--only
                                               slack,frozen -j 4`` (2,453 s): setup +2.4
                                               ps, hold +3.6 ps; frozen passes (608 of
                                               1,500 cells); the ECO slack row removed
S47  ebr_repl    PASS, 29 checks               R12 again on the current RTL (3 jobs, about
                                               900 s): setup +175.9 ps, hold +4.8 ps; the
                                               top's levels check had found S39's report
                                               older than two RTL files
S48  ebr_top     FAIL (slack on its pending    T24 at acd2f40, ``--only timing -j 4``
                 row only), open (clocks)      (3,904 s): setup +2.5 ps (SS), hold +6.9 ps
                                               (FF, ``u_repl/tbl_rsp_data[16]``); port
                                               skew 69.9 ps (SS) and 54.1 ps (TT), clock
                                               pin slew 82.7 ps at TT on the moved
                                               ``req_data[304]``; sdc, electrical,
                                               parasitics, corners, exceptions and
                                               constrained pass
S49  ebr_top     PARTIAL, open (routing)       T24, ``--only routing,antenna -j 4`` (4,572
                                               s): 296 corner spacing violations (M2 100,
                                               M3 195, M4 1), no open or short; antenna
                                               not applicable
S50  ebr_top     FAIL (slack)                  ECO revision E8 on T24, ``--only
                                               slack,frozen -j 4`` (2,675 s): frozen
                                               passes; setup -1.0 ps (SS, ``egr_ready``
                                               to ``spare_data[28]``), hold -0.03 ps (FF,
                                               one egress register)
===  ==========  ============================  =================================================

Bench and mutant runs
---------------------

===  ==================================  =======================  ==========================================
run  what                                commit                   result
===  ==================================  =======================  ==========================================
B0   bench, all runs, depth 8            dd1088f                  10 of 10 pass; header 2000, replica 1000
B1   bench, all runs, depth 4            6039a26                  8 of 10 pass; fdb and reg_reset fail
B2   bench, all 12 runs, depth 4         f0e7908                  12 of 12 pass; header 2000, replica 1000
M1   mutants, ebr_bank, depth 8          dd1088f                  19 of 30 and 12 of 20 caught
M2   mutants, ebr_top                    dd1088f                  22 of 30 caught; control bar met
M3   mutants, ebr_bank                   f0e7908                  30 of 30 and 19 of 20 caught
M4   mutants, ebr_repl                   f0e7908                  28 of 30 and 19 of 20 caught
M5   mutants, ebr_top                    f0e7908                  26 of 30 and 20 of 20 caught
M6   mutants, ebr_top, gate checks       2412ced                  28 of 30 and 20 of 20 caught
M7   mutants, ebr_top, CI's checks       3e5ccd5                  pass; by the main bench alone 26 of 30 and 19 of 20
M8   mutants, ebr_top, context write     98be755                  28 of 30 and 19 of 20 caught; by the main
     across a register reset                                      bench alone 26 of 30 and 19 of 20
B3   bench, all 12 runs, with the        ede02f0                  12 of 12 pass; workload latency 15,
     latency run, ``make bench``                                  header 2000, replica 1000
M9   mutants, ebr_bank                   3234048                  30 of 30 and 19 of 20 caught
M10  mutants, ebr_repl                   3234048                  28 of 30 and 19 of 20 caught
B4   bench, all 12 runs, resets at       d004635                  12 of 12 pass; ``both_reset`` fails with
     their minimum lengths                                        ``reg_rst_n`` at 8 ``clk`` cycles
M11  mutants, ebr_bank                   8a48989                  30 of 30 and 19 of 20 caught; survivor 102
M12  mutants, ebr_bank, four learns      78addde                  30 of 30 and 20 of 20 caught
     back to back in ``fdb``
M13  mutants, ebr_top                    34a3712                  28 of 30 and 19 of 20 caught; survivors 1, 4
                                                                  and 105 as in M8
M14  mutants, ebr_repl                   34a3712                  28 of 30 and 19 of 20 caught, as in M10
===  ==================================  =======================  ==========================================

Hand-off runs
-------------

===  ==================================  =======================  ==========================================
run  what                                commit                   result
===  ==================================  =======================  ==========================================
H1   ``make handoff-base`` on T13,       068660a to 507fd1d       every base file written; its functional
     R10 and R5, the ECO rules on E2                              SDC and SPEF give T13's final figures;
                                                                  every ECO file on E2 but the GDS
H3   ``make handoff-base`` on T17 and    19e827a                  every file of both revisions written; pin
     ``make handoff-eco`` on E5, with                              tables equal to those of T15 and E3
     R10 and R11
===  ==================================  =======================  ==========================================

Records
-------

- ``bank_depth.rst``: the choice of ``PENDING_DEPTH`` from P1 and P2.
- ``bench_depth4.rst``: the bench runs that failed at depth 4 (B1).
- ``bench_reset_length.rst``: the resets at their minimum lengths and
  the port-level AXI response check (B4).
- ``top_place.rst``: the first placements of the top level (P5 to P7).
- ``route_first.rst``: the partitions' first clock trees, routing and
  sign-off runs (R1 to R3, S1 to S3), and the repair stage that failed.
- ``top_route_first.rst``: the top's clock tree trials and the overflow of
  its first global routing (T1).
- ``top_route_second.rst``: M6 over the partitions, the bank's repair
  stage, the balanced top tree and the routed top (R4 to R6, P9, T3).
- ``mutants_first.rst``: the first mutant runs (M1, M2) and the tests they called for.
- ``mutants_gates.rst``: the gate checks that answered the top's survivors
  after M5, and the two that remain (M6).
- ``mutants_control.rst``: the context write across a register reset that
  answered survivor 98 of the top, and why survivor 105 is equivalent (M8),
  and the learn burst that answered survivor 102 of the bank (M11, M12).
- ``top_signoff_first.rst``: the bank's second repair stage (R7, S9), the
  first sign-off runs of the top (S10, S11), the own checks on its final
  netlists and the useful-skew trees (T4 to T7).
- ``top_signoff_second.rst``: the bank's repair stage with the delay
  cells kept for hold (R8, S12), the committed flow's routed top (T7) and
  its sign-off (S13) and own checks, the failing endpoints of its global
  route by unit, and the request crossbar's change tried on T8.
- ``top_route_third.rst``: abstracts that block the whole outline, setup
  repair at global route (T8r), blocked channels (T9a), the RTL coding
  for the rtl check, the shallower clock tree and the new global route
  settings (T9 to T11, S15).
- ``top_signoff_third.rst``: T11 routed and judged (S19), its own
  checks, the bank's slew stage (R9, R10) and S16 to S20.
- ``top_signoff_fourth.rst``: the rest of T11's sign-off (S21), its idle
  power and hand-off views, the timing views' input slew limits, and the
  top's new global routes (T12, T13).
- ``handoff_first.rst``: the hand-off views of T13 (H1), the models'
  missing wire parasitics, and the via resistance that the extraction
  leaves out.
- ``repl_outline.rst``: the replication partition on a 2:1 die (R11, S23).
- ``top_overflow.rst``: the cause of the top's M7 overflow and the global
  route without it (G1 to G7).
- ``top_signoff_fifth.rst``: T13 at sign-off (S24), the views written on
  estimated wires, and T14's tree and global route.
- ``eco_first.rst``: the ECO revision's stage on T13 (E1, E2, S25 to S28).
- ``top_repair_first.rst``: T14 routed, the top's repair and clean-up
  stages, T15 with threshold swaps alone, the sign-off of T14 and T15
  (S29, S30), own checks on T15, the ECO revision on it (E3, S31) and the
  hand-off views of both (H2).
- ``top_scan_entry.rst``: the cause of S30's equiv and rtl failures and
  the probe that confirmed it (S32), the scan ports' entry into the
  partitions as in the RTL, the repair stages' margins and new-net slew
  repair, the clean-up of the ECO route, T16 with its sign-off (S33),
  own checks and ECO revision (E4).
- ``top_fix_first.rst``: the cause of T16's setup and hold misses, the
  post-route fix stage and its clean-up, and T17.
- ``top_fix_second.rst``: the second fix stage (T18), the router patches
  that in-session extraction dropped, the ECO's register sizing, and T19
  with its sign-off (S36) and ECO revision (E6).
- ``top_route_check.rst``: the held nets' router patches, the whole-die
  route check and its clean-ups (T20, T21), the clock nets that the
  clean-ups moved, S37 and S38 in part, and the ECO's hold repair (E6h).
- ``egress_and_inject.rst``: the reorder stage's egress select and the
  latency run, the injection kept by later writes, and the layouts on the
  current RTL (R12, R13, S39, S40, T22).
- ``top_route_t24.rst``: the port skew and hold stages on T23's routed
  database (T24), its timing and routing sign-off (S48, S49), the
  replication partition's run on the current RTL (S47), own checks on
  T24, and the ECO revision on it (E8, S50).
- ``top_tree_t25.rst``: the current flow from an empty build (R16, R17,
  T25), the cause of the top tree's late branch and the trial trees on
  T25's placement (C4 to C11), the partitions' clock pins (T26), the held
  wires' size in the router, and the port skew stage's rounds.
