Run 22: the memories of release 1.1 against the kit's layouts
=============================================================

Run 20 (runs/20_lvs_memory.rst) found that the GDS stream of releases 1.0
to 1.1 placed each memory's arrays 97 to 200 times over, and stated that
those copies drew the kit's geometry, on the same spots, so that no deck
found a marker. That statement rested on shape counts alone. In 23 of the
85 cells that the three memories name alike, the cells placed inside bear
other names from one file to the next, so a count cannot show that the
copies land where the kit's own cells do. This run settles it with a
per-layer XOR of each memory's cell in release 1.1's GDS without fill
against the memory's own GDS, both merged. The claim stands only with no
difference on any layer.

Release 1.1's GDS, streamed again
---------------------------------

Release 1.1.1 (``e01f8da``) changed only the memories' stream and the
fill against release 1.1 (``7d12b9c``): between the two commits the layout
changes are in ``flow/final.tcl``, ``flow/flow.mk`` and
``scripts/fill.py``, and both release runs rebuilt the same final DEF
(``05b0d7b9...``, runs/19_release.rst and runs/21_release.rst). So
release 1.1's stream can run again on the current routed database.

In a folder of its own outside build/, we copied the fill stage's
database (``fill.odb``, ``f642ad9c...``) and took ``flow/final.tcl``,
``flow/config.tcl`` and the functional constraints as they were at
``7d12b9c``, with the thread count of the copied configuration set to 4.
The final stage then ran as ``flow/flow.mk`` of that commit runs it, the
router in batch with ``FLOW_BUILD_DIR`` pointing at that folder. It read
the memories' own GDS files into the stream, as release 1.1 did, in 2 s:

================ ====================================================================
output           sha256
================ ====================================================================
final DEF        ``05b0d7b9...``, release 1.1's and 1.1.1's
GDS without fill ``d8737a33158b1dce45c21674dcfab3b21dd1d13b6faf63cbd912d6214a1d61a3``,
                 as recorded for release 1.1 in runs/19_release.rst (``d8737a33...``)
================ ====================================================================

The same stage of ``e01f8da``, with the build's renamed memories, gave
release 1.1.1's GDS without fill (``caa47ee9...``).

The copies are in it. Counted through the hierarchy, the memories' cells
hold 97 (256x64), 200 (512x64) and 192 (512x16) times the Metal1 shapes of
the kit's files, and the 512x64 column of run 20's table comes out to the
shape (Activ 117,801,102, Metal1 171,041,218, Metal2 53,623,042).

The comparison
--------------

``scripts/memory_xor.py`` takes each memory's top cell from the given GDS
and from the kit's GDS of that memory (the files that ``MEMORY_KIT_GDS``
names), copies both trees below one top cell, and for every layer and
datatype that either side draws on forms the XOR of the two merged regions
in KLayout's deep mode. Labels are compared by position the same way. It
reports, per layer, the shapes and labels of each side in a flat read, and
the polygons and area of the XOR, and fails on any difference, on a memory
that is missing, and on a file that cannot be read. ``--tiles`` runs the
same XOR flat in tiles instead, through every placement, and also gives
each side's merged area; it was used as a check on the deep mode.

Each run was limited to 20 GB of address space::

    ulimit -v 20971520
    $PYTHON_EXE scripts/memory_xor.py --threads 1 --layout RELEASE_1.1/unfilled.gds \
        $FLOW_HOME/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
        $FLOW_HOME/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds

The deep mode's area of a region adds up each cell's merged area at each
placement, so a cell placed twice on one spot counts twice: release 1.1's
256x64 GatPoly reads 219,301 um2 that way, against 18,509 um2 merged flat,
which is the kit's. The script therefore gives only the XOR's area in deep
mode. The tiled runs give the merged areas.

The script on known layouts
---------------------------

Before the run on release 1.1, the script ran on layouts where no difference is
expected, and on copies with one shape moved, which must fail:

=============================================== ========= ================================
layout                                          result    differences
=============================================== ========= ================================
release 1.1.1's renamed memories                PASS      none on 27 layers of each memory
(``build/flow/memories/*.gds``), deep and tiles
release 1.1.1's GDS without fill                PASS      none on 27 layers of each memory
(``caa47ee9...``), deep
the renamed 256x64, one Metal2 shape of its     FAIL      Metal2: 2 polygons, 0.1163 um2
top cell moved 0.01 um (``--fault``)
release 1.1's GDS, one Metal2 shape of the      FAIL      Metal2: 2 polygons, 0.0497 um2
512x64's top cell moved 0.01 um (``--fault``)
=============================================== ========= ================================

In each fault copy the XOR is the two slivers, 0.01 um wide, that the
moved shape left and gained (5.815 um and 2.485 um long). A third fault
copy, written by a short probe outside the script and not kept, shows
that the deep mode sees through the stacked copies. In a copy of release
1.1's GDS, one Metal1 path was removed from ``RM_IHPSG13_1P_BITKIT_CELL_SUB``,
a cell of the bit array that all three memories name. The stream had added
each file's shapes to that cell, so it held the path three times. With one
of the three removed, the XOR found nothing, as it must, since the other
two still draw it. With all three removed it failed on Metal1 in every
memory, with one polygon for each placement of that cell in the kit's own
layout, however many copies were stacked there:

========= ============== ============
memory    XOR polygons   XOR um2
========= ============== ============
256x64    32,768         1,377.84
512x64    65,536         2,755.69
512x16    16,384         688.92
========= ============== ============

Release 1.1
-----------

On release 1.1's GDS without fill (``d8737a33...``) the XOR is empty on
every layer of every memory, and so is the XOR of the labels' positions::

    memory xor: 23 s, peak resident 0.40 GB
    PASS RM_IHPSG13_1P_256x64_c2_bm_bist: 27 layers, no difference from its own GDS
    PASS RM_IHPSG13_1P_512x64_c2_bm_bist: 27 layers, no difference from its own GDS
    PASS RM_IHPSG13_1P_512x16_c2_bm_bist: 27 layers, no difference from its own GDS

The run took 23 s on one thread at 0.40 GB resident. Shapes and labels are
counted in a flat read of the memory's cell. Layers are given by GDS
number, with the drawing layer's name.

RM_IHPSG13_1P_256x64_c2_bm_bist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== =========== =========== =========== =========== ============ ======= =========
layer       shapes, 1.1 shapes, kit labels, 1.1 labels, kit XOR polygons XOR um2 label XOR
=========== =========== =========== =========== =========== ============ ======= =========
1/0 Activ    29,551,286     258,560           0           0            0       0         0
5/0 GatPoly  16,040,731     208,137           0           0            0       0         0
6/0 Cont     32,813,699     354,251           0           0            0       0         0
8/0 Metal1   42,951,041     440,953           0           0            0       0         0
8/2              84,376      10,188      78,421       9,173            0       0         0
8/25                  0           0       5,685         985            0       0         0
8/29                135          15           0           0            0       0         0
10/0 Metal2  13,511,539     200,685           0           0            0       0         0
10/2          8,425,880     186,252       4,608         512            0       0         0
10/25                 0           0   3,112,712     120,188            0       0         0
10/29         2,654,280      32,776           0           0            0       0         0
14/0          2,750,636      43,238           0           0            0       0         0
16/0            485,538      21,188           0           0            0       0         0
19/0 Via1    11,287,434     178,958           0           0            0       0         0
25/0            463,392      18,720           0           0            0       0         0
29/0 Via2     1,265,794      83,818           0           0            0       0         0
30/0 Metal3   2,083,318      79,062           0           0            0       0         0
30/2          3,614,642      86,818      12,288       1,536            0       0         0
30/25                 0           0     941,138      51,714            0       0         0
30/29         1,330,560      16,768           0           0            0       0         0
31/0          2,701,404      38,400           0           0            0       0         0
49/0 Via3       142,509      47,559           0           0            0       0         0
50/0 Metal4      22,453       7,495           0           0            0       0         0
50/2                200         200           0           0            0       0         0
50/25                 0           0         200         200            0       0         0
63/0                  0           0  15,943,998     199,694            0       0         0
189/4               222          68           0           0            0       0         0
=========== =========== =========== =========== =========== ============ ======= =========

RM_IHPSG13_1P_512x64_c2_bm_bist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== =========== =========== =========== =========== ============ ======= =========
layer       shapes, 1.1 shapes, kit labels, 1.1 labels, kit XOR polygons XOR um2 label XOR
=========== =========== =========== =========== =========== ============ ======= =========
1/0 Activ   117,801,102     505,192           0           0            0       0         0
5/0 GatPoly  63,844,413     406,508           0           0            0       0         0
6/0 Cont    128,979,073     635,719           0           0            0       0         0
8/0 Metal1  171,041,218     854,033           0           0            0       0         0
8/2             120,140      11,995     113,657      10,954            0       0         0
8/25                  0           0       6,051       1,017            0       0         0
8/29                216          12           0           0            0       0         0
10/0 Metal2  53,623,042     378,002           0           0            0       0         0
10/2         33,678,622     370,644       4,608         512            0       0         0
10/25                 0           0  12,439,774     239,028            0       0         0
10/29        10,617,120      65,552           0           0            0       0         0
14/0         10,844,436      81,144           0           0            0       0         0
16/0          1,880,637      40,415           0           0            0       0         0
19/0 Via1    44,653,484     335,684           0           0            0       0         0
25/0          1,848,384      37,440           0           0            0       0         0
29/0 Via2     4,819,528     151,402           0           0            0       0         0
30/0 Metal3   8,082,664     142,838           0           0            0       0         0
30/2         14,397,238     171,206      19,968       2,560            0       0         0
30/25                 0           0   3,753,334     102,278            0       0         0
30/29         5,311,872      33,152           0           0            0       0         0
31/0         10,732,010      74,003           0           0            0       0         0
49/0 Via3       241,320      78,831           0           0            0       0         0
50/0 Metal4      38,402      12,511           0           0            0       0         0
50/2                200         200           0           0            0       0         0
50/25                 0           0         200         200            0       0         0
63/0                  0           0  63,736,560     398,136            0       0         0
189/4               243          71           0           0            0       0         0
=========== =========== =========== =========== =========== ============ ======= =========

RM_IHPSG13_1P_512x16_c2_bm_bist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== =========== =========== =========== =========== ============ ======= =========
layer       shapes, 1.1 shapes, kit labels, 1.1 labels, kit XOR polygons XOR um2 label XOR
=========== =========== =========== =========== =========== ============ ======= =========
1/0 Activ    29,514,260     131,204           0           0            0       0         0
5/0 GatPoly  15,997,813     105,296           0           0            0       0         0
6/0 Cont     32,429,393     175,923           0           0            0       0         0
8/0 Metal1   42,857,454     222,681           0           0            0       0         0
8/2              67,084       6,401      64,625       6,018            0       0         0
8/25                  0           0       2,027         359            0       0         0
8/29                216          12           0           0            0       0         0
10/0 Metal2  13,431,560      99,596           0           0            0       0         0
10/2          8,420,638      92,820       1,152         128            0       0         0
10/25                 0           0   3,110,494      59,892            0       0         0
10/29         2,654,496      16,400           0           0            0       0         0
14/0          2,733,086      22,304           0           0            0       0         0
16/0            484,771      11,523           0           0            0       0         0
19/0 Via1    11,191,820      88,824           0           0            0       0         0
25/0            465,984       9,792           0           0            0       0         0
29/0 Via2     1,224,212      41,498           0           0            0       0         0
30/0 Metal3   2,039,524      39,506           0           0            0       0         0
30/2          3,612,082      45,014      16,512       2,176            0       0         0
30/25                 0           0     939,442      26,198            0       0         0
30/29         1,327,968       8,288           0           0            0       0         0
31/0          2,697,614      19,911           0           0            0       0         0
49/0 Via3        70,632      22,047           0           0            0       0         0
50/0 Metal4      11,410       3,535           0           0            0       0         0
50/2                 56          56           0           0            0       0         0
50/25                 0           0          56          56            0       0         0
63/0                  0           0  15,945,408     100,776            0       0         0
189/4               100          24           0           0            0       0         0
=========== =========== =========== =========== =========== ============ ======= =========

So the claim of run 20 holds, and is now shown: every memory's cell in
release 1.1's GDS drew exactly the kit's layout of that memory, merged,
layer by layer. Every shape that the copies added lies on the kit's own
drawing of its layer, and none of the kit's drawing is missing. The 23 shared cells whose inner cells bore other names from
one file to the next (such as ``M1_GatPoly_CDNS_6861388388148`` in the
256x64's file and ``M1_GatPoly_CDNS_7564812118448`` in the 512x16's) added
nothing that the kit's layout of each memory does not draw. The standard
cells' GDS names none of the memories' cells, so the stream added nothing
of the memories to them.

The flat check in tiles
-----------------------

The tiled XOR reads every placement flat within each tile of 50 um, so it
does not rest on the deep mode's handling of the hierarchy. It merges each
tile's stacked copies flat, which is slow, so it ran on Metal1 alone, with
three threads under the same limit (``--tiles 50 --only 8/0``):

========= ============== ================ ================ ============ =======
memory    Metal1 shapes  merged um2, 1.1  merged um2, kit  XOR um2      time s
========= ============== ================ ================ ============ =======
256x64    42,951,041     36,452.337       36,452.337       0            542
512x16    42,857,454     17,669.575       17,669.575       0            1,070
512x64    171,041,218    57,727.426       57,727.426       0            4,056
========= ============== ================ ================ ============ =======

The run took 5,670 s in all and peaked at 2.45 GB resident. On every
memory the merged area of release 1.1's Metal1 equals the kit's to the
last digit, and the XOR is empty. This run was made before the script
handled a layer that fits in one tile (Metal1 does not). The script as
committed (``368e9d4``) gave the same figures for the 256x64 on one
thread, in 1,598 s at 0.54 GB.

What was not checked
--------------------

- Label strings. Labels were compared by position only.
- Layers other than Metal1 in the flat check in tiles; they rest on the
  deep mode alone.
- The filled GDS of release 1.1 (``e9a2d7cc...``). The fill step draws
  into the top cell only, and the memories' cells were not compared in it.
- The rest of the layout, and the cell names and hierarchy of the memories:
  only the drawn geometry of each memory's cell was compared.
