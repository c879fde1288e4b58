T1 and T2: bus stations at the die edges
========================================

The first top run on the partition's real abstract failed at global route with -174 ps of setup, -106 ps of
hold and 27,700 cells. The placer had put the flops of both bus stations next to the bus pins at the south
and north edges, so their clock latency reached about 700 ps while the partitions' clock pins were at about
170 ps. The port budgets count from the mean clock arrival, so that mean moved about 300 ps later than the
partitions' own flops, and the request inputs into the partitions failed.

The fix puts each station in a 40 um band of the spine, station 1 south of the PLL's halo and station 2
north of the 50 um matcher region, as the plan places them. T2 then reached detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - T1 WNS / hold (ps)
     - T2 WNS / hold (ps)
   * - placed, ideal clocks
     - +57.2 / +1.2
     - +135.4 / -2.4
   * - after the clock tree
     - -0.1 / -17.7
     - +18.2 / +11.9
   * - global route
     - -174.0 / -105.8
     - +23.2 / +11.4

T2's detailed route has no violations. Its routed timing was not measured in this run, and the global-route
repair added about 6,800 buffers against crosstalk over the partitions, which no limit asks for.
