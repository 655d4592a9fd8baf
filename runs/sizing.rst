Sizing the partition
====================

The requirements plan about 37,000 cells per partition and let the FFE's taps per lane move the
size, from 2 to 7. The flow synthesized ``prx_channel`` at the slow corner with the project's synthesis
script at 6, 5, 4 and 3 taps, all from the RTL of commit ``83ee53e`` (``make channel-synth
FFE_TAPS=N`` with a build folder of its own per count). Counts are the synthesized netlist's
cells, the three SRAMs included, before scan flops, taps, the clock tree and repair.

=====  ===========  ==============
Taps   Cells        Cell area
=====  ===========  ==============
6      44,562       7,995 um2
5      41,387       7,564 um2
4      38,479       7,153 um2
3      35,868       6,765 um2
=====  ===========  ==============

Each tap adds about 2,900 cells: 18 Booth multipliers, their share of the carry-save rows and the
LMS accumulator with its three broadcast copies. Three taps come nearest 37,000 (1,132 below,
against 1,479 above at four), so ``FFE_TAPS`` is 3. The equalizer then has the precursor, the
main cursor and one postcursor in the FFE, with the DFE's ``h1`` beside it.

An earlier count on the RTL of commit ``8622811`` gave 35,296, 38,654, 41,047, 45,229, 48,080 and
52,390 cells for 2 to 7 taps (run record ``prx_channel-01``). The RTL has shed about 2,800 cells
since then, mostly constant registers in the back end and a shorter LMS path, which moved the
nearest count from four taps to three.

The top's own logic synthesized to 10,040 cells (run record of the top's first placement), about
36% of the plan's 28,000. Nothing was added to reach the estimate. Most of it is the combiner's
buffers and FIFO (about 6,200 cells), the configuration bus (1,400) and the BIST controller (650).
