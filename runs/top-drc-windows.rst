DRC windows of the rebuilt top
==============================

The top's drc check runs the kit's deck on 103 of the die's 512 windows, which divide the 313.2 x 156.6 um box into 32 x 16 squares of 9.79 um, and ``--seed`` draws others. The draws below ran on the GDS of the rebuild at commit 8ab4628 (runs/top-rebuild.rst), each with ``signoff run signoff/veena_crg.toml --only drc --seed N -j 4 --out <own folder>`` in about 15 minutes and 3 GB, or with ``-j 3`` in about 20 minutes, beside the other runs. The draws of seeds 16 to 30, 43 to 58, 66 to 70 and 81 to 85 ran beside the build of release 1.0, whose GDS holds the same layout as the rebuild's (runs/release-1.0.rst), so they count for the release too. The default draw is that of the top's recorded sign-off run.

Every draw passed. No marker fell outside the 19 or 20 rules that stock blocks break too, so no class needed a fix. The table lists the draws by seed, and each draw's new windows are counted against the draws above it:

=========  ======  =============  =======  ==========  ===  =======
Draw       drc     Stock markers  Windows  Over the L  New  Reached
=========  ======  =============  =======  ==========  ===  =======
default    passes  84,595         103      101         101  101
--seed 11  passes  82,058         103      101         33   134
--seed 12  passes  80,104         103      101         20   154
--seed 13  passes  81,282         103      101         12   166
--seed 14  passes  80,671         102      99          11   177
--seed 15  passes  82,762         103      103         13   190
--seed 16  passes  76,823         101      97          9    199
--seed 17  passes  79,760         102      100         9    208
--seed 18  passes  79,333         102      99          8    216
--seed 19  passes  83,416         103      101         7    223
--seed 20  passes  80,870         100      96          8    231
--seed 21  passes  82,648         103      101         4    235
--seed 22  passes  78,300         101      99          8    243
--seed 23  passes  78,820         103      101         5    248
--seed 24  passes  79,367         102      99          4    252
--seed 25  passes  76,706         102      98          4    256
--seed 26  passes  79,961         102      99          2    258
--seed 27  passes  81,017         101      99          5    263
--seed 28  passes  81,813         103      103         3    266
--seed 29  passes  83,124         103      101         4    270
--seed 30  passes  83,110         102      100         4    274
--seed 41  passes  78,434         101      98          1    275
--seed 42  passes  78,511         103      100         5    280
--seed 43  passes  82,193         103      99          5    285
--seed 44  passes  79,306         101      96          3    288
--seed 45  passes  75,323         101      98          3    291
--seed 46  passes  80,250         102      102         5    296
--seed 47  passes  80,237         103      101         4    300
--seed 48  passes  78,927         103      101         4    304
--seed 49  passes  80,079         102      99          6    310
--seed 50  passes  82,462         103      102         2    312
--seed 51  passes  80,138         103      100         6    318
--seed 52  passes  80,908         103      102         6    324
--seed 53  passes  76,260         103      100         1    325
--seed 54  passes  78,961         102      100         3    328
--seed 55  passes  82,077         102      98          3    331
--seed 56  passes  81,477         102      99          1    332
--seed 57  passes  83,830         103      102         2    334
--seed 58  passes  79,865         102      99          3    337
--seed 61  passes  80,194         103      102         3    340
--seed 62  passes  84,679         103      101         1    341
--seed 66  passes  81,666         101      99          0    341
--seed 67  passes  81,238         103      101         0    341
--seed 68  passes  80,800         103      100         1    342
--seed 69  passes  80,817         102      101         1    343
--seed 70  passes  76,832         102      99          1    344
--seed 81  passes  76,976         102      99          2    346
--seed 82  passes  79,524         102      98          0    346
--seed 83  passes  82,410         103      102         3    349
--seed 84  passes  84,849         103      103         0    349
--seed 85  passes  79,724         103      100         1    350
=========  ======  =============  =======  ==========  ===  =======

The windows were counted from each draw's window files, since the report names none. A window's place is the mean centre of its file's small shapes (vias and pins under 0.5 um), so a window that holds only the stream pins' ends on the notch's edge was put in the notch row above them. Where two files of one draw fell on one window, the draw counts fewer than 103. The notch's 128 windows hold no layout of the block and are not counted.

Together the 51 draws reached 350 of the 384 windows over the L, and 34 were not checked, 24 of them over the lane column (x below 88.5 um, 144 windows). The other ten lie just east of the lane column (x from 88 to 108 um) and along the east edge of the far leg (x above 303 um). The draws land on the lane column far less often than elsewhere: in the 51 draws a window there was drawn 1.7 times on average, against 20.3 times for a window over the rest of the L. At that rate about 95 more draws, some 8 hours at four side by side, would be needed before every lane window could be expected to have been drawn, so the coverage was left at this point. The lane's own sign-off runs its deck on the whole lane cell and passes, so what no draw has checked there is the top's own shapes over the lanes (the clock trunk and feed-throughs on M7 and the M8 and M9 straps).
