Coupling screen of the routed levels
====================================

Crosstalk is neither repaired nor analysed at either level, and the sign-off
command has no analysis of it. ``make coupling-screen-bank`` and ``make
coupling-screen-top`` (``scripts/coupling_screen.py``) screen each level's
routed SPEF instead: they rank the nets by coupling capacitance as a share of
their wire capacitance, give each of the worst twenty its largest aggressor
and its longest run beside one neighbour on adjacent tracks, and time the
sinks of every net at or over a share of 0.5 (setup at SS and hold at FF, one
timing session a corner). A net is flagged when its share is at least 0.5 and
a sink has under 20 ps of setup or hold slack. It is a screen, not an
analysis: it knows neither when an aggressor switches nor how strong it is.

``make coupling-screen-test``, a CI step, runs it on made-up parasitics and a
made-up layout: a victim net with 4 of its 5 fF in coupling, 38 um beside its
aggressor and 12.5 ps of setup slack must be flagged, a clean net must not,
and seven unreadable inputs and two failing timing sessions must fail the run.
It passed with 18 checks.

Results
-------

===================================  ==============  ==============
Level and layout                     Flagged nets    on setup, hold
===================================  ==============  ==============
partition, release 1.1               54              0, 54
partition, SLVT tree (run 21's)      13              0, 13
top, run 19 (release 1.1)            116             116, 0
top, run 21                          54              8, 46
===================================  ==============  ==============

Run 21's top has no hold cells from the routed repair's padding of ends that
met, so 46 of its flagged nets are on hold: the worst is ``l2_fill_data[134]``
(share 0.58, an aggressor of 2.3 fF) at 9.3 ps of hold slack at FF. The
partition's worst flagged net, ``wr_data[193]``, has 15.5 ps of hold.

Worst twenty nets of the partition (run 21's partition, build of this session)::

   rank  net            total fF  coupling fF  share  aggressor      aggressor fF  run um  layer  neighbour      setup ps  hold ps  flag
      1  _09490_           1.678        1.257  0.749  _02543_               0.575    5.18  M5     _02543_           407.1    118.3  -
      2  _02167_           1.060        0.791  0.747  _02166_               0.432    4.68  M3     _02166_           314.6     15.9  FLAG
      3  _01891_           8.236        6.100  0.741  mem_tag[7]            2.636   24.62  M6     mem_tag[7]        223.4     46.5  -
      4  rsp_data[103]     9.389        6.949  0.740  rsp_data[102]         4.005   37.23  M5     rsp_data[102]     284.2     56.9  -
      5  _02276_           4.230        3.118  0.737  _02841_               1.234   11.47  M5     _02841_           278.2     38.1  -
      6  _04858_           3.360        2.468  0.734  net4801               1.241   11.52  M5     net2726           341.6    233.4  -
      7  _09802_           3.773        2.770  0.734  _02273_               1.345   11.54  M5     _02273_           712.2     33.1  -
      8  _06608_           6.102        4.472  0.733  _09409_               2.191   20.16  M5     _09409_           237.8     47.7  -
      9  mem_vtag[6]       5.352        3.878  0.725  rsp_data[204]         0.704    6.62  M6     rsp_data[204]     236.5     81.1  -
     10  net1658           8.124        5.871  0.723  net1663               2.856   26.02  M5     net1663           231.6     42.0  -
     11  net1609           9.256        6.685  0.722  net1598               1.934   17.41  M5     net1598           236.9     42.6  -
     12  rsp_data[22]      7.005        5.055  0.722  rsp_data[23]          2.945   26.88  M5     rsp_data[23]      270.8     62.5  -
     13  _09409_           9.580        6.913  0.722  _06608_               2.191   20.16  M5     _06608_           475.6     98.9  -
     14  _05308_           2.676        1.918  0.717  _05310_               1.004    9.14  M4     _05310_            65.8    269.3  -
     15  net4606           5.741        4.102  0.714  net2731               1.616   15.00  M5     net2731           222.1     58.9  -
     16  net1674           7.122        5.088  0.714  net1676               3.310   29.81  M5     net1676           225.2     49.9  -
     17  net1590           8.687        6.198  0.713  net1591               2.358   21.16  M5     net1591           183.8     40.6  -
     18  wr_data[49]       4.422        3.151  0.712  rsp_data[53]          1.537   11.10  M5     rsp_data[48]      336.3     22.6  -
     19  mem_sector[1]     3.008        2.135  0.710  mem_alloc[1]          1.116   10.37  M4     mem_alloc[1]      288.3     62.3  -
     20  _02523_           1.519        1.077  0.709  _09486_               0.594    5.52  M5     _09486_           543.6     26.5  -

Worst twenty nets of the top (run 21)::

   rank  net                total fF  coupling fF  share  aggressor          aggressor fF  run um  layer  neighbour          setup ps  hold ps  flag
      1  net201                2.598        2.123  0.817  net44218                  1.152   12.12  M3     net44218                  -        -     -
      2  l2_fill_data[178]     4.128        3.299  0.799  l2_fill_data[170]         1.477   10.92  M5     l2_fill_data[158]     178.4     20.8     -
      3  net234                2.616        2.061  0.788  net44413                  1.125   11.84  M3     net44413                  -        -     -
      4  l2_fill_data[95]      6.054        4.758  0.786  l2_fill_data[52]          1.245   11.56  M5     l2_fill_data[52]      185.1     23.1     -
      5  net235                2.048        1.608  0.785  net44148                  0.819    8.59  M3     net44148                  -        -     -
      6  net131                7.777        6.056  0.779  net130                    2.107   18.72  M5     net130                    -        -     -
      7  net44173              5.042        3.915  0.777  net56935                  1.609   14.78  M5     net56935              610.9     42.6     -
      8  net44413              3.563        2.755  0.773  net44176                  1.172   12.36  M3     net44176              601.9     46.5     -
      9  l2_fill_data[188]     4.426        3.420  0.773  l2_fill_data[186]         1.402   13.26  M5     l2_fill_data[186]     176.2     22.7     -
     10  net44352              3.364        2.596  0.772  net33087                  0.842    8.78  M3     net33087              609.3     44.3     -
     11  rsp2_tag[0]           2.877        2.215  0.770  req3_ready                1.127   10.48  M4     rsp2_tag[1]           199.4    112.1     -
     12  net44006              2.791        2.147  0.769  net100                    1.014   10.75  M3     net100                567.5     44.6     -
     13  net19441             24.409       18.733  0.767  net33927                  5.674   49.03  M2     net33927              176.2    299.9     -
     14  _23379_              19.358       14.844  0.767  net37180                  4.576   42.79  M6     net37180              143.0    388.5     -
     15  net28770              3.996        3.063  0.767  net24747                  1.571   14.98  M4     net24747              262.9    184.2     -
     16  net249                2.101        1.606  0.764  net44148                  0.800    8.42  M3     net44148                  -        -     -
     17  net261                3.726        2.841  0.763  net245                    1.450   13.68  M5     net245                    -        -     -
     18  net245                3.689        2.812  0.762  net261                    1.450   13.68  M5     net261                    -        -     -
     19  _29451_               7.677        5.845  0.761  net45032                  1.219   11.20  M6     net45032               41.5     77.0     -
     20  net19166             15.225       11.578  0.760  net32458                  2.362   21.66  M6     net32458               34.5     58.1     -

Of the forty, one is flagged: the partition's ``_02167_`` (share 0.75, 15.9 ps
of hold). A dash stands for a net with no constrained sink
(tie cells into the fill buffer's write-mask pins).

Weaknesses
----------

- The share leaves out pin capacitance, which the SPEF does not carry, so it
  overstates coupling on nets with many loads.
- The parallel run uses centre lines only, sums the length beside one
  neighbour over the layer, and is measured for the twenty listed nets only.
- Nets with no constrained sink are never flagged.
- The top is read with the partitions' abstracts, so coupling between the
  top's wires over a partition and the partition's own nets is seen at neither
  level.
