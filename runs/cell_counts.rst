Cell counts by lane count
=========================

The engine was built at three to six lanes from commit ``6e916d4`` to find the lane count nearest
the planned 52,000 placed cells. Each count was set by the package parameter ``LANES`` in a build
copy of the package (``make place LANES=N FLOW_DIR=build/flow/lanes_N``); the generated program
package was the committed one in every run. Four lanes is the committed default and was built by
``make ci-flow``. Each run went through synthesis, floorplan, scan swap, power grid and placement
with the scan chains stitched.

Synthesized cells are those of the netlist, registers and clock gates included. Placed cells are
the standard cells of the placed design without taps and fill, so they also hold the scan_en
buffer tree and the buffers that placement repair added. The slack is the worst setup slack of the
clk group at placement, at the slow corner with 5% OCV, the clock uncertainty and ideal clocks.

=====  ===========  =========  ==========  ===========  ====  =========  ===============  ========
lanes  synthesized  registers  synthesis   placed       SLVT  core       die              clk WNS
       cells                   area (um2)  cells        (%)   (um2)      (um)             (ps)
=====  ===========  =========  ==========  ===========  ====  =========  ===============  ========
3      38,225       7,279      8,017.6     39,642       7.3   18,919     161.5 x 124.2    +54.7
4      39,668       7,510      8,297.9     41,247       6.9   19,520     164.3 x 126.4    +53.0
5      43,579       7,741      8,825.4     45,101       8.2   20,743     169.2 x 130.1    +41.7
6      46,031       7,972      9,190.7     47,638       6.6   21,545     172.3 x 132.6    +27.3
=====  ===========  =========  ==========  ===========  ====  =========  ===============  ========

No lane count reaches 52,000 placed cells. Six lanes, the largest count that the requirements
allow, comes nearest at 47,638. Each lane adds about 2,000 placed cells, so the remaining 4,400
would take two more lanes. The utilization of the first placement was 45.9 to 46.1% in every run.

The synthesized counts move by a few hundred cells between runs of the same lane count when the
RTL text changes, even in comments only (39,924 cells at four lanes one commit earlier), so the
differences between lane counts are good to about 1%.

Streamed schedule
-----------------

The lane count was chosen again with the streamed schedule, by the window period and not by the
cell count: six lanes give five-cycle blocks and ``P = 312``, five lanes six-cycle blocks and
``P = 330``, and four or three lanes do not place (Schedule run record). Six lanes, the count
with the shortest period, are built. The streamed RTL at six lanes (commit ``e49a227``, the locked outline of 177.255 x
136.350 um) gave, in the flow's own run:

=====  ===========  =========  ==========  ===========  ====  ============  ========
lanes  synthesized  registers  synthesis   placed       SLVT  utilization   clk WNS
       cells                   area (um2)  cells        (%)   at placement  (ps)
=====  ===========  =========  ==========  ===========  ====  ============  ========
6      52,749       8,985      10,125.7    54,328       8.9   47.69%        +38
=====  ===========  =========  ==========  ===========  ====  ============  ========

The streamed RTL is about 6,700 placed cells larger than the phased one at six lanes: bin
products on every lane (each lane now takes its operands from the history and the coefficient
word), two banks of radix-2 registers, the step products of two lanes at once, all eight read
ports of the register file and the sequencer's product table. The estimate of the plan, about
52,000 placed cells, is exceeded by 4.5%. The outline was not enlarged, so the placement starts at
47.69% where the outline was derived for 46%. The WNS is the flow's estimate at synthesis; the
routed figures are those of the layout records.
