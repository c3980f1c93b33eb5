r11: setup margins around hold repair
=====================================

r10's fixes (92d8b22 and the slew repair after it) ran from the r08
placement through the clock tree and global routing at 8 threads. Setup
after the tree was repaired to 50 ps, hold buffers after the tree had to
keep 120 ps of setup slack, and global routing repaired to 30 ps with slew
repaired again after hold.

=====================================  ===========  ===========
Figure, clk_core                       r10          r11
=====================================  ===========  ===========
setup at SS after the tree (placement) +1.7 ps      +50.3 ps
hold at FF after the tree (placement)  +1.7 ps      +1.7 ps
hold buffers after the tree            3,010        3,002
cells after the tree                   68,603       68,638
SLVT share                             2.7%         3.0%
setup at SS, global routing            -158.1 ps    -75.9 ps
setup at SS after its repair           -115.6 ps    -143.6 ps
failing endpoints after repair         462          106
setup TNS after repair                 -17,352.5    -3,804.4
hold at FF after repair                -34.6 ps     -13.2 ps
overflow                               0            0
=====================================  ===========  ===========

The margins took the setup misses at global routing from 462 endpoints to
106 and TNS to a fifth, but the worst path got worse. It runs from
predict_select[9] through the prediction loop into current[421], and its
second-last stage is a hold buffer from the clock tree stage::

     41.6 1173.6 ^ _071122_/Y (OAI21x1_ASAP7_75t_L)
    149.3 1322.8 ^ hold10492/Y (HB4xp67_ASAP7_75t_R)
     54.8 1377.7 ^ _071132_/Y (OA21x2_ASAP7_75t_L)

Under placement parasitics this path had more than 120 ps of slack after
the tree, so the margin did not keep the buffer off it. Hold repair after
the tree ends up on the prediction loop's endpoints whatever the margin,
because short and long paths meet ahead of the current registers and only
the D pin can take the buffer. Hold is now repaired only after global
routing (3c82ed9). The gate stopped detailed routing again.

Setup repair at global routing ended with the worst slack of all groups at
-48.9 ps (tx_data[107], the lane clocks read with both corners loaded), so
clk_core was no worse than that before hold repair. Hold repair (21
buffers, 45 cells resized), the second slew repair, legalization and
incremental routing then took clk_core to -143.6 ps. Which of these steps
lost the 95 ps has not been found yet.

Not run: detailed routing, extraction and the sign-off.
