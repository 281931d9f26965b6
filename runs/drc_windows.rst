DRC windows
===========

The sign-off command's ``drc`` check runs the kit's deck on 87 of the die's 435 windows (29
columns of 9.757 um by 15 rows of 9.432 um), drawn anew for each ``--seed``. Run 9's own draw was
lost with its output folder (``closure.rst``), so the union counts six further seeds on run 9's
build and the release run's draw, which uses the default seed as run 9 did, on the same layout
rebuilt byte for byte. Each ran with its own ``--out``, and each passed with no marker judged.

=========================  ========  =====  ==========  ====================================
Run                        Windows   New    Union       Markers in stock rules, not judged
=========================  ========  =====  ==========  ====================================
``--seed 1``               87        87     87          64,831 in 15 rules
``--seed 2``               87        54     141         67,381 in 14 rules
``--seed 3``               87        42     183         66,906 in 13 rules
``--seed 4``               87        28     211         68,780 in 13 rules
``--seed 5``               87        22     233         68,548 in 13 rules
``--seed 6``               87        15     248         66,030 in 14 rules
Release run (default)      87        9      257         65,424 in 13 rules
=========================  ========  =====  ==========  ====================================

The union covers 257 of the 435 windows (59.1%), with no marker in any of them. The 178 windows
not drawn are listed in ``drc_windows.txt``, which ``scripts/drc_windows.py`` wrote from the
windows' layouts. Most of them lie over the four banks in the north-east (columns 16 to 28, rows
6 to 14), along the west edge in front of copy I (column 0) and along the south and north edges.
The new windows fell from 87 to 9 a draw, and the windows over the banks were almost never drawn,
so more seeds would add few. Each seed took about 36 to 56 minutes on 2 or 3 cores. The windows not drawn
were not checked.
