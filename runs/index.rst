Runs
====

Each row is one run of the flow or of the sign-off command that decided
something, with the commit that holds its scripts. Setup is at SS with 5% OCV
and 30 ps uncertainty, hold at FF, with ideal clocks until the clock trees are
built (run 8 and later). Flow figures use the parasitics of the flow
(placement or global-route estimates) until the final stage extracts them.

===  ===================  ==============  =======  ========  =======  ========  ======  ==========  ====================
Run  Level                Stage reached   WNS ps   TNS ps    Hold ps  Overflow  DRC     Area um2    Record
===  ===================  ==============  =======  ========  =======  ========  ======  ==========  ====================
1    rx_port, depth 6     global place    -91.4    n/a       n/a      n/a       n/a     n/a         :doc:`rx_port_place`
2    rx_port, depth 8     grid            n/a      n/a       n/a      n/a       n/a     n/a         :doc:`rx_port_grid`
3    rx_port, depth 8     detail place    -29.9    -913      -9.1     n/a       n/a     2,755       :doc:`rx_port_place`
4    sgu_top              detail place    -73.5    -7,107    -16.2    n/a       n/a     27,572      :doc:`sgu_top_place`
5    sgu_top              detail place    -19.4    -1,323    -16.1    n/a       n/a     30,698      :doc:`sgu_top_place`
6    sgu_top testbench    testbench       n/a      n/a       n/a      n/a       n/a     n/a         :doc:`bench`
7    sgu_top mutants      mutants         n/a      n/a       n/a      n/a       n/a     n/a         :doc:`bench`
8    rx_port, depth 8     clock tree      +92.8    0         +2.5     n/a       n/a     3,266       :doc:`rx_port_cts`
9    rx_port, depth 8     global route    n/a      n/a       n/a      stopped   n/a     3,266       :doc:`rx_port_cts`
10   rx_port              global route    n/a      n/a       n/a      GRT-0229  n/a     3,075       :doc:`rx_port_route`
11   rx_port              global route    +102.2   0         -34.7    0         n/a     3,075       :doc:`rx_port_route`
12   rx_port              detail route    +86.2    0         +5.1     0         n/a     3,074       :doc:`rx_port_route`
13   sgu_top              clock tree      -130.7   -250      +3.9     n/a       n/a     31,417      :doc:`sgu_top_route`
14   sgu_top              global route    -72.6    -140      -0.8     0         n/a     31,473      :doc:`sgu_top_route`
15   rx_port              final           +69.6    0         -22.6    0         2,383   3,074       :doc:`rx_port_route`
16   sgu_top              global route    -72.9    -723      -1.8     0         n/a     31,521      :doc:`sgu_top_route`
17   sgu_top              floorplan       n/a      n/a       n/a      n/a       n/a     n/a         :doc:`sgu_top_route`
18   sgu_top              final           -119.3   -10,584   -23.4    0         12,019  31,486      :doc:`sgu_top_route`
19   rx_port ECO trial    detail route    n/a      n/a       n/a      n/a       n/a     3,074       :doc:`rx_port_route`
20   rx_port sign-off     sign-off        +86.5    0         +3.5     0         138     3,074       :doc:`rx_port_route`
21   sgu_top              final           -119.3   -10,584   -23.4    0         12,019  31,486      :doc:`sgu_top_route`
22   sgu_top sign-off     stopped         -119.3   n/a       -23.4    0         n/a     31,486      :doc:`sgu_top_route`
23   sgu_top              final, swap     -32.7    -65       -23.4    0         12,019  31,486      :doc:`sgu_top_route`
24   sgu_top sign-off     sign-off        -32.7    -36       -23.4    0         756     31,486      :doc:`sgu_top_route`
25   sgu_top sign-off     timing only     -32.7    -36       -23.4    n/a       n/a     31,486      :doc:`sgu_top_route`
26   rx_port              detail route    +85.3    0         +5.1     0         1       3,087       :doc:`closure`
27   sgu_top trial        detail route    +0.2     0         +0.7     0         17,085  31,650      :doc:`closure`
28   rx_port trial        detail route    n/a      n/a       n/a      0         8,387   n/a         :doc:`closure`
29   sgu_top sign-off     power, IR       n/a      n/a       n/a      n/a       n/a     31,486      :doc:`closure`
30   sgu_top trial        detail route    -4.3     -8        +1.4     0         16,659  31,654      :doc:`closure`
31   rx_port              ended, iter. 2  +85.3    0         +5.1     0         1,746   3,087       :doc:`closure`
32   rx_port, clean       final           +88.6    0         +1.1     0         0       3,086       :doc:`clean_run`
32   sgu_top, clean       ended, iter. 2  +3.3     0         +2.0     0         2,782   31,617      :doc:`clean_run`
33   rx_port sign-off     sign-off        +88.6    0         +2.8     0         0       3,086       :doc:`clean_run`
34   rx_port sign-off     SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`clean_run`
35   sgu_top mutants      mutants         n/a      n/a       n/a      n/a       n/a     n/a         :doc:`bench`
36   rx_port, clean       final           +88.6    0         +1.1     0         0       3,086       :doc:`clean_run_36`
36   sgu_top, clean       final           +0.5     0         -7.4     0         0       31,626      :doc:`clean_run_36`
37   sgu_top trial        sign-off        +0.1     0         -16.2    0         9       31,617      :doc:`clean_run_36`
38   rx_port sign-off     SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`clean_run_36`
39   sgu_top sign-off     SIGNOFF OPEN    +0.5     0         -6.5     0         0       31,626      :doc:`clean_run_36`
36   sgu_top, hold pass   final           +0.5     0         -0.9     0         0       31,626      :doc:`clean_run_36`
40   rx_port sign-off     SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`clean_run_36`
41   sgu_top sign-off     SIGNOFF FAIL    +0.5     0         +0.5     0         0       31,626      :doc:`clean_run_36`
42   sgu_top sign-off     SIGNOFF OPEN    +0.5     0         +0.5     0         0       31,626      :doc:`top_rebuild_43`
43   sgu_top              final           +0.1     0         +0.2     0         0       31,685      :doc:`top_rebuild_43`
44   sgu_top sign-off     SIGNOFF FAIL    +0.1     0         +1.2     0         8       31,685      :doc:`top_rebuild_43`
44r  rx_port release      SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`top_rebuild_43`
45   sgu_top trials       routing check   n/a      n/a       n/a      0         89      31,685      :doc:`top_rebuild_46`
46   sgu_top              final           +11.6    0         +0.1     0         0       31,683      :doc:`top_rebuild_46`
46p  rx_port sign-off     SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`top_rebuild_46`
47   sgu_top sign-off     SIGNOFF FAIL    +11.6    0         -102.8   0         0       31,683      :doc:`top_rebuild_46`
47r  rx_port release      SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`top_rebuild_46`
48   sgu_top sign-off     SIGNOFF OPEN    +11.6    0         -102.8   0         0       31,683      :doc:`top_rebuild_46`
48r  sgu_top release      SIGNOFF FAIL    +11.6    0         -102.8   0         0       31,683      :doc:`top_rebuild_46`
49   sgu_top              final           +11.5    0         +3.1     0         0       31,686      :doc:`top_hold_49`
49p  rx_port sign-off     SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`top_hold_49`
50   sgu_top sign-off     SIGNOFF FAIL    +11.5    0         +2.7     0         1       31,686      :doc:`top_hold_49`
51   sgu_top sign-off     SIGNOFF OPEN    +11.5    0         +2.7     0         1       31,686      :doc:`top_hold_49`
51r  rx_port release      SIGNOFF PASS    +88.6    0         +2.8     0         0       3,086       :doc:`top_hold_49`
52p  rx_port sign-off     SIGNOFF FAIL    +88.0    0         +4.3     0         10      3,087       :doc:`top_hold_49`
53   rx_port trial        detail route    n/a      n/a       n/a      0         0       3,087       :doc:`top_hold_49`
53s  rx_port sign-off     SIGNOFF FAIL    +88.0    0         +4.1     0         0       3,087       :doc:`top_hold_49`
54   rx_port sign-off     SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`top_hold_49`
55   rx_port, clean       final           +88.0    0         +3.2     0         0       3,087       :doc:`clean_run_55`
55p  rx_port sign-off     SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_55`
55   sgu_top, clean       final           +10.8    0         +3.2     0         2       31,698      :doc:`clean_run_55`
55t  sgu_top sign-off     SIGNOFF FAIL    +10.8    0         -1.0     0         1       31,698      :doc:`clean_run_55`
56   sgu_top ECO trial    routing ECO     n/a      n/a       n/a      n/a       98      31,686      :doc:`clean_run_55`
57   sgu_top ECO trial    stopped         n/a      n/a       n/a      n/a       n/a     31,698      :doc:`clean_run_55`
55r  sgu_top, restart     routing ECO     n/a      n/a       n/a      n/a       608     31,698      :doc:`clean_run_55`
58   sgu_top ECO trial    routing ECO     n/a      n/a       n/a      n/a       608     31,698      :doc:`clean_run_55`
59   rx_port record       SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_55`
60   sgu_top record       SIGNOFF FAIL    +10.8    0         -1.0     0         1       31,698      :doc:`clean_run_55`
61   sgu_top ECO trial    routing ECO     n/a      n/a       n/a      n/a       608     31,698      :doc:`clean_run_55`
62   rx_port, clean       final           +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_62`
62p  rx_port sign-off     SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_62`
62   sgu_top, clean       final           +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_62`
62t  sgu_top sign-off     SIGNOFF FAIL    +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_62`
63   sgu_top STA trial    final           n/a      n/a       -4.3     n/a       n/a     31,698      :doc:`clean_run_62`
64   sgu_top ECO trial    timing repair   +5.1     0         +2.0     n/a       n/a     31,703      :doc:`clean_run_62`
65   rx_port record       SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_62`
66   rx_port release      SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_62`
67   sgu_top record       SIGNOFF PASS    +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_62`
68   rx_port release      SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_62`
69   sgu_top release      SIGNOFF PASS    +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_62`
70   rx_port, clean       final           +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_70`
70p  rx_port sign-off     SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_70`
70   sgu_top, clean       final           +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_70`
70t  sgu_top sign-off     SIGNOFF PASS    +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_70`
71   rx_port record       SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_70`
72   sgu_top record       SIGNOFF PASS    +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_70`
73   rx_port release      SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`clean_run_70`
74   sgu_top release      SIGNOFF PASS    +12.5    0         +3.2     0         0       31,703      :doc:`clean_run_70`
75   rx_port, rebuild     final           +88.0    0         +4.1     0         0       3,087       :doc:`eco1`
75   sgu_top, rebuild     stopped, OOM    +4.6     0         +0.6     0         2,212   31,685      :doc:`eco1`
75p  rx_port sign-off     SIGNOFF PASS    +88.0    0         +4.1     0         0       3,087       :doc:`eco1`
75c  sgu_top_eco1 cones   cone script     n/a      n/a       n/a      n/a       n/a     n/a         :doc:`eco1`
75f  sgu_top_eco1         function        n/a      n/a       n/a      n/a       n/a     n/a         :doc:`eco1`
75e  rx_port ECO trial    route, checked  +88.2    0         +4.1     n/a       77      n/a         :doc:`eco1`
76   sgu_top ECO trial    ECO placement   n/a      n/a       n/a      n/a       n/a     n/a         :doc:`eco1`
78   sgu_top, rebuild     final           +12.5    0         +3.2     0         0       31,703      :doc:`eco1`
78r  rx_port ECO trial    route, stopped  n/a      n/a       n/a      n/a       n/a     n/a         :doc:`eco1`
78t  sgu_top ECO trial    ECO patch       +301.2   n/a       +19.2    n/a       n/a     n/a         :doc:`eco1`
79   sgu_top_eco1         ECO patch       +278.1   n/a       +17.2    n/a       n/a     n/a         :doc:`eco1`
80s  rx_port, 1.1         route, stopped  n/a      n/a       n/a      0         2       n/a         :doc:`release_1_1`
80a  rx_port sign-off     SIGNOFF FAIL    +88.1    0         +2.7     0         87      3,114       :doc:`release_1_1`
80   rx_port, 1.1         final           +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
80p  rx_port sign-off     record failed   +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
80r  rx_port record       SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
80   sgu_top, 1.1         final           +12.4    0         +0.1     0         0       31,925      :doc:`release_1_1`
80t  sgu_top sign-off     stopped         n/a      n/a       -0.8     0         n/a     n/a         :doc:`release_1_1`
81   sgu_top, 1.1         final           +10.4    0         +3.1     0         0       31,926      :doc:`release_1_1`
81p  rx_port release      SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
81r  sgu_top record       SIGNOFF PASS    +10.4    0         +3.1     0         0       31,926      :doc:`release_1_1`
81t  sgu_top release      SIGNOFF PASS    +10.4    0         +3.1     0         0       31,926      :doc:`release_1_1`
82   rx_port, clean       final           +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
82p  rx_port sign-off     SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
82   sgu_top, clean       stopped         n/a      n/a       n/a      0         n/a     n/a         :doc:`release_1_1`
83   rx_port, clean       final           +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
83p  rx_port sign-off     SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
83   sgu_top, clean       final           -43.8    -183      +7.3     0         0       31,915      :doc:`release_1_1`
83t  sgu_top sign-off     SIGNOFF FAIL    -43.8    -183      +7.3     0         0       31,915      :doc:`release_1_1`
83m  sgu_top trial        final           +10.3    0         +6.5     0         0       31,915      :doc:`release_1_1`
84   sgu_top, move ECO    final           +10.3    0         +6.5     0         0       31,915      :doc:`release_1_1`
84p  rx_port sign-off     SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
84t  sgu_top sign-off     SIGNOFF PASS    +10.3    0         +6.5     0         0       31,915      :doc:`release_1_1`
84q  rx_port release      SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
84r  sgu_top record       SIGNOFF PASS    +10.3    0         +6.5     0         0       31,915      :doc:`release_1_1`
84u  sgu_top release      SIGNOFF PASS    +10.3    0         +6.5     0         0       31,915      :doc:`release_1_1`
85a  sgu_top, c4e4b24     detail place    -117.0   -8,075    -41.0    n/a       n/a     31,254      :doc:`release_1_1`
85b  sgu_top trial        global place    n/a      n/a       n/a      GPL-0307  n/a     n/a         :doc:`release_1_1`
85c  sgu_top trial        detail place    -117.0   -8,283    -59.3    n/a       n/a     31,383      :doc:`release_1_1`
85   rx_port, clean       final           +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
85p  rx_port sign-off     SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
85   sgu_top, clean       global route    -1009    -495,596  -89.0    GRT-0229  n/a     31,935      :doc:`release_1_1`
86b  sgu_top trial        clock tree      +4.7     0         +4.9     n/a       n/a     31,948      :doc:`release_1_1`
86   rx_port, clean       final           +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
86p  rx_port sign-off     SIGNOFF PASS    +90.7    0         +2.0     0         0       3,114       :doc:`release_1_1`
86   sgu_top, clean       global route    -171.9   -15,794   -40.5    GRT-0116  n/a     31,948      :doc:`release_1_1`
86c  sgu_top trial        global route    -12.1    -98       +3.7     0         n/a     32,027      :doc:`release_1_1`
===  ===================  ==============  =======  ========  =======  ========  ======  ==========  ====================

The area of ``sgu_top`` counts its standard cells, its 16 SRAMs and the four
partition outlines. The figures of ``sgu_top`` rest on typical-only SRAM
views and on timing models of the placed partition, so they are estimates.
The pictures ``rx_port_place.png`` and ``sgu_top_place.png`` show runs 3 and
5, ``rx_port_final.png`` and ``sgu_top_final.png`` runs 62 and 70 (the same
files; the partition's picture of run 55 is the same as well). Runs 10 to 12 and 15 used commits 5b07987,
f13f790 and e299b44, runs 13, 14 and 16 commit 9ea03ca. The area of run 15
leaves out fillers and decaps, and its timing is the flow's, printed without
wire parasitics (see its record). Sign-off's figures for run 15 (setup
+86.5 ps at SS, hold +3.5 ps at FF, in both modes) are in the README.

Runs 17 and 18 used commit eab7c81, run 21 the fill stage of commit
c425e1f, runs 23 and 24 commit c425e1f and run 25 the shift-mode reset budget
that followed it, each keeping earlier stages by ``make -o``. The sign-off
rows give the figures of the sign-off command, with the DRC count of the deck
in the DRC column (run 20 and 24). The flow rows give the router markers. The
final row of run 18 is timed on its SPEF read back, because the final stage of
that commit printed figures without wire parasitics. Run 19 was stopped once
it proved to reroute the whole partition, and run 22 once its timing had shown
the misses.

Runs 26 to 31 are recorded in :doc:`closure`, and runs 32 to 34 in
:doc:`clean_run`. Run 32 is the clean run from an empty build folder (THREADS=14,
commits bea2833 to 1a21a0e), whose top was stopped in detailed routing. The
flow figures of runs 26 and 27 are at global route after repair. The DRC
column of run 26 gives the last router marker, from a run stopped in the
stubborn-tile iterations of the router with no database written. For run 31
it gives the markers after the second iteration, for runs 27 and 30 the
markers after the first router iteration, and for run 28 the same for the
padding trial. Runs 27, 28 and 30 are trials in
scratch folders (run 27 and 30 on the partition views of run 15).

Runs 36 to 41 are recorded in :doc:`clean_run_36`. Run 36 is the clean run
of both levels on a new host (THREADS=14, commits 4e196c5 to 4a161b7). Run
37 is a trial sign-off of the run 36 top in a scratch folder, before its
timing ECO, and its DRC column counts the corner-spacing markers of the
routing check. Runs 38 to 41 are the sign-off runs of ``scripts/signoff.sh``
in run 36, and runs 40 and 41 came after run 36 went on at commit 938d1a8
with the hold pass of the final stage (row "sgu_top, hold pass"). The area
of the top in run 36 is that after the repair of the timing ECO, before
fill.

Runs 42 to 44 are recorded in :doc:`top_rebuild_43`. Run 42 is the sign-off
of the run 36 top after its stale row was removed, run 43 the rebuild of the
top with leaf-level clock balancing and the denser grid, run 44 its
sign-off, and row 44r the release run of the partition at 5d7ccf0.

Runs 45 to 47 are recorded in :doc:`top_rebuild_46`. Run 45 is the trials of a
routing check after the routing ECO on the database of run 43, in scratch
folders; its DRC column gives the markers that both checker grids reported
after the first held-net reroute (27 before it). Run 46 is the rebuild of the
top from global placement at commits 2ec2619 and 44f7974, row 46p the
partition's sign-off in it, run 47 the top's sign-off, in which routing and
DRC failed only on stale pending rows and slack on hold in ``shift``, and row
47r the release run of the partition at 44f7974. Run 48 repeats the top's
sign-off at 79c33e3 with the pending rows of run 47's misses, and row 48r
is the top's release run at 8de18fd. The area of
run 46 is that after the repair of the timing ECO, before fill.

Runs 49 to 51 are recorded in :doc:`top_hold_49`. Run 49 is the rebuild of
the top from routing at commit 1be394d, with hold at the reset pins repaired
in the timing ECO, and row 49p the partition's sign-off in it. Run 50 is the
top's sign-off, in which slack and flat timing pass and routing and DRC fail
on two corner-spacing markers that the routing ECO left. Run 51 repeats it at
590d774 with those markers in ``signoff/pending``, and row 51r is the release
run of the partition at 590d774. The DRC column of runs 50 and 51 counts deck
markers, beside 2 markers of the routing check. The area of run 49 is that
after the repair of the timing ECO, before fill. Row 52p is the
partition's sign-off in the clean run of commit 67bbe12, which was stopped
at the top's clock tree; its DRC column counts deck markers, beside 33
markers of the routing check. Run 53 is a trial of the partition's
detailed routing without the stop after the seventh iteration, on the clock
tree database of run 52 in a scratch folder; its DRC column gives the
router's markers. Row 53s is the partition's sign-off after the rest of
its flow at 04223a6 ran on that database, which failed only on stale pending
rows, and run 54 the same sign-off with those rows removed.

Runs 55 to 57 are recorded in :doc:`clean_run_55`. Run 55 is the clean
``make -j2 signoff THREADS=14`` of both levels on the content of commit
424594d, row 55p the partition's sign-off in it and row 55t the top's. The
DRC column of the top's flow row gives the markers that the routing ECO's
check reported, and that of row 55t the deck's markers, beside 2 markers of
the routing check. Run 56 is a trial of that check on the timing ECO
database of run 49, in a scratch folder; its DRC column gives the check's
markers after the third round. Run 57 is a trial of the retrace on the timing
ECO database of run 55, which the kernel stopped for lack of memory while the
sign-off of run 55 ran. Row 55r is the restart of run 55 from the top's
routing ECO at fd56f97, with the retrace, and trial 58 the retrace with pin
access on the same database; both stopped with DRT-1231, and their DRC
column gives the router's markers after its last full iteration. Runs 59
and 60 are ``signoff run --record`` on the results of run 55 at both levels,
with their own output folders, which wrote ``runs/signoff.csv``. Trial 61
is the retrace of row 55r with the net of the pin that DRT-1231 named
dropped as well; it stopped with DRT-1231 on another pin. The areas
of the top are those after the repair of the timing ECO, before fill.

Runs 62 to 69 are recorded in :doc:`clean_run_62`. Run 62 is the clean
``make -j2 signoff THREADS=14`` of both levels on the content of commit
8dac102, row 62p the partition's sign-off in it and row 62t the top's, which
failed only on two stale rows of ``signoff/pending``. Trial 63 is the timing
of run 55's final top in sessions that read the SPEF in different ways and
load one or two corners; its hold column gives the session with the fast
corner alone. Trial 64 is the timing ECO's repair on run 55's routed top in
a scratch folder, without its route. Runs 65 and 66 are ``signoff run
--record`` and ``--release`` of run 62's partition at 8dac102, each with its
own output folder. Runs 67 to 69 ran on run 62's build at commit 7f92c81,
which removes the stale rows: the top's ``--record`` (run 67) and the
``--release`` runs of the partition (run 68) and the top (run 69). The areas
of the top are those after the repair of the timing ECO, before fill.

Runs 70 to 74 are recorded in :doc:`clean_run_70`. Run 70 is the clean
``make -j2 signoff THREADS=14`` of both levels at commit 8aacf19, whose flow
files equal those of 8dac102, and its make ended with SIGNOFF PASS at both
levels: row 70p is the partition's sign-off in it and row 70t the top's.
Its final netlists, DEF files and views are the same as run 62's byte for
byte. Runs 71 and 72 are ``signoff run --record`` of the partition and the
top on run 70's build, runs 73 and 74 ``--release`` of both, each with its
own output folder. The areas of the top are those after the repair of the
timing ECO, before fill.

Runs 75 and 76 are recorded in :doc:`eco1`. Run 75 is the rebuild of
release 1.0 on a new host of the same kind (``make -j2 signoff THREADS=14``
in the main checkout at a0a3d95, whose flow files equal those of 8dac102),
whose top's detailed route the out-of-memory killer stopped at 03:52, in
the third router iteration at 29.6 GB, while a CI rehearsal and two ECO route
trials ran beside it. Run 75b starts again from that stage. Row 75p is the
partition's sign-off in run 75. The top's row gives the flow's figures at
global route after repair, and the router's markers at 90% of the stopped
iteration. The DRC column of row 75e counts the markers that the route
stage's own check found against held wires, which sign-off found as well. Rows 75c and 75f are the cone comparison of
ECO 1 and ``signoff run --only lock,design,bench,coverage,mutants`` of
``signoff/sgu_top_eco1.toml``, and row 75e the ECO stages with a synthetic
patch of 20 cells on the partition of run 75, in a scratch folder. Run 76 is
the ECO's patch stage with the real cones on the top's clock-tree database of
run 75, which tested the copy, the sweep and the placement. Run 78 is release
1.0's top routed again from run 75's clock-tree database, to its final
database and views, with the figures of run 70. Row 78r holds the route
trials on the partition's patch of trial 75e (all other nets regular, regular
near the ECO, and the stored guides), none of which was run to its end.
Rows 78t and 79 are the patch stage on the top's detailed route of run 78
and on its final database; their setup and hold columns give the worst
paths through the new cells on the placement estimate, at SS and FF, not
the block's worst. Run 79's route was still running when the work landed.

Run 80 is recorded in :doc:`release_1_1`. It builds release 1.1 from the
sources, both levels anew, in the main checkout on a new host with an empty
build folder. Row 80s is the partition's first detailed route, stopped in
its 33rd iteration with 2 markers, and row 80a the sign-off of the layout
whose routing ECO took those 2 markers to 87. Row 80 is the partition routed
without the clock tree's non-default rule, and row 80p its sign-off, which
failed only the record of the moved figures. Row 80r is ``signoff run
--record`` on the same build, which wrote them into ``runs/signoff.csv``.
The top's row 80 gives the flow's final stage, with the area of its cells
before fill at the timing ECO, and row 80t its sign-off, of which slack
(hold at ``scan_in[0]``) and electrical had failed when the work landed; it
stopped with the session before the deck, the faults and the record ended.

Run 81 continues run 80's top in the same build folder with the repair ECO
stage (commit 8e0615d): row 81 is its final stage, with the area of its
cells before fill at the repair ECO. Row 81p is ``signoff run --release`` of
the partition of run 80, row 81r ``signoff run --record`` of the top, which
wrote the top's figures into ``runs/signoff.csv`` (commit fda605d), and row
81t ``signoff run --release`` of the top.

Run 82 is ``make -j2 signoff THREADS=14`` in a fresh clone of commit 66bd927
from an empty build folder. Rows 82 and 82p are its partition and the
partition's sign-off. Its top stopped in the repair ECO when its host was
replaced, and its results were lost.

Run 83 is ``make -j2 sgu_top-final signoff-rx_port THREADS=14`` in the main
checkout on a new host with an empty build folder, then ``make views`` and
``scripts/signoff.sh sgu_top``. Its stages ran on the flow of commit
ca4079d, except the top's repair ECO and the final stages of both levels,
which ran on the flow of the commit that records the run (the repair ECO's
settings file has only gained comments since). Row 83 of the top gives the flow's final stage,
with the area of its cells before fill at the repair ECO, and row 83t the
top's sign-off. Row 83m is a trial outside the flow on run 83's repair ECO
database, which moved two cells of the worst path and routed the top again,
followed by the flow's fill and final stages; it was not signed off.

Run 84 is ``make sgu_top-final THREADS=14`` in run 83's build folder on
the flow of commit 65efdd0, which adds the move ECO stage to the top, then
``make -j2 signoff THREADS=14``. The stamps kept every stage up to the
top's timing ECO and reran the top's repair ECO and the stages after it.
Row 84 gives the flow's final stage, with the area of its cells before
fill at the repair ECO, rows 84p and 84t the sign-off of both levels in
``make signoff``, row 84q ``signoff run --release`` of the partition, row
84r ``signoff run --record`` of the top, which wrote its figures into
``runs/signoff.csv``, and row 84u ``signoff run --release`` of the top;
rows 84q, 84r and 84u ran side by side on the same build.

Row 85a is ``make sgu_top-place THREADS=14`` on the flow of commit c4e4b24
in the main checkout on a new host, from an empty build folder. Rows 85b
and 85c are trials of the top's placement outside the flow in a folder of
their own, on that run's partition: 85b with a region for each port's own
write logic from the floorplan on, 85c with the flow of commit 3c00afc.
Run 85 is ``make -j2 signoff`` in a fresh clone of commit 3c00afc from an
empty build folder; row 85 of the top is its route stage, where it
stopped, with the area of its cells at the clock tree. Row 86b is ``make
sgu_top-cts THREADS=14`` with the flow of commit 2b674f9 in a folder of its
own on run 85's partition, and run 86 is ``make -j2 signoff`` in a fresh
clone of commit 2b674f9 from an empty build folder; row 86 of the top is
its route stage, where it stopped, with the figures of the first global
route. Row 86c is ``make sgu_top-route THREADS=14`` with the flow of
commit 88b5f88 in a folder of its own on run 85's partition, with the
figures of the repair on global routes.
