Choice of LANES
===============

``LANES`` moves the cell count the most, and it is set to the accepted value whose design comes nearest
the estimate of 52,000 placed cells. The count that is held to the estimate is the sign-off figure
``placed_cells`` of the final layout (every placed cell but taps, fill and decap), because that is what the
block hands over. Clock tree buffers and hold buffers are part of it.

The RTL of commit e6b3819 (lanes register their differences) was synthesized at 28 to 38 lanes with
``make synth PARAMETERS=LANES=N`` into separate build folders, three threads each. The 32-lane design was
taken through the whole flow.

=======  ==================  ==========  ====================  =========================
LANES    synthesized cells   registers   placed, before tree   final layout
=======  ==================  ==========  ====================  =========================
28       43,265              11,678
30       45,089              12,078                            about 51,200 (estimated)
32       46,551              12,478      48,545                52,620
34       48,062              12,918                            about 54,100 (estimated)
36       48,978              13,318
38       49,968              13,718
=======  ==================  ==========  ====================  =========================

At 32 lanes the flow added 1,994 cells up to detailed placement (port buffers, repair) and 4,075 more in
the clock tree and its hold repair, 6,069 in all. The estimated rows add the same 6,069 to their
synthesized count. Each pair of lanes adds 400 to 440 registers, two in each array, and about 1,500
cells, less evenly because synthesis maps the lane adders differently from one size to the next.

32 lanes gives 52,620 cells in the final layout, 620 above the estimate, against about 850 below it at 30
lanes, and is kept. The search range is then -16 to +15 bins, and each lane sums 32 bins.

The first synthesis of the earlier RTL (lanes without the registered difference) gave 49,866 cells and
11,056 registers at 32 lanes, and 52,214 cells after detailed placement (run 03). Registering each lane's
difference added 1,024 flops but let synthesis map the lanes into fewer cells.
