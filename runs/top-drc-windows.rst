DRC windows of the rebuilt top
==============================

The top's drc check runs the kit's deck on 103 of the die's 512 windows, which divide the 313.2 x 156.6 um box into 32 x 16 squares of 9.79 um, and ``--seed`` draws others. The draws below ran on the GDS of the rebuild at commit 8ab4628 (runs/top-rebuild.rst), each with ``signoff run signoff/veena_crg.toml --only drc --seed N -j 4 --out <own folder>`` in about 15 minutes and 3 GB, beside the other runs. The default draw is that of the top's recorded sign-off run.

Every draw passed. No marker fell outside the 20 rules that stock blocks break too, so no class needed a fix:

=========  ======  =============  =======  ==========  ===  =======
Draw       drc     Stock markers  Windows  Over the L  New  Reached
=========  ======  =============  =======  ==========  ===  =======
default    passes  84,595         103      101         101  101
--seed 11  passes  82,058         103      101         33   134
--seed 12  passes  80,104         103      101         20   154
--seed 13  passes  81,282         103      101         12   166
--seed 14  passes  80,671         102      99          11   177
--seed 41  passes  78,434         101      98          11   188
--seed 61  passes  80,194         103      102         9    197
--seed 15  passes  82,762         103      103         8    205
--seed 42  passes  78,511         103      100         11   216
--seed 62  passes  84,679         103      101         8    224
=========  ======  =============  =======  ==========  ===  =======

The windows were counted from each draw's window files, since the report names none. A window's place is the mean centre of its file's small shapes (vias and pins under 0.5 um), so a window that holds only the stream pins' ends on the notch's edge was put in the notch row above them. Where two files of one draw fell on one window, the draw counts fewer than 103. The notch's 128 windows hold no layout of the block and are not counted.

Together the ten draws reached 224 of the 384 windows over the L. Each new draw added fewer new windows, and the draws rarely land on the lane column: of its 144 windows (x below 88.5 um) they reached 36. The lane's own sign-off runs its deck on the whole lane cell and passes, so what no draw has checked there is the top's own shapes over the lanes (the clock trunk and feed-throughs on M7 and the M8 and M9 straps). In all 160 windows over the L, 108 of them over the lane column, were not checked. More draws were running when this record was written, and they are not counted here.
