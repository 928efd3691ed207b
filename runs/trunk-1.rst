trunk-1
=======

The clock tree stage now builds the trunk that the floorplan of the specification describes. Two BUFx12f cells are
placed by script, one beside the ``clk`` pin and one at the centroid of the 25,171 cells of the correlation lanes, and
every sink of ``clk`` moves to the net of the second. The 184.8 um of wire between them was routed east along the south
edge on M6 and north up the middle lane channel on M7. The tree builder starts from the trunk's end. The SRAM clock pins
join the register leaves afterwards, as before. Both layouts start from the same stitched netlist and placement, the
one that route-6 was built from, and run the committed stages from the clock tree to the ECO on 8 threads.

::

   cts: trunk clock_trunk_buffer1 at (11.45, 2.29) um
   cts: trunk clock_trunk_buffer2 at (82.46, 116.23) um
   cts: trunk from (11.82, 0.04) to the lane centroid (82.49, 116.28) um, 184.8 um long, 2 buffers

Tree below the trunk
--------------------

A tree built on named nets leaves every other net as it stands, so the 50 nets behind the clock gates must be named as
well as the trunk's end and ``hclk``. Named in one call, each net got a tree of its own, and the clock gates were
balanced as plain sinks at the leaves. The gated branches then added 60 to 165 ps each, and the timer put the
registers 229.5 ps apart after the tree. The stage now builds the gated trees first and the trees from the trunk's end
and ``hclk`` in a second call, which balances the clock gates against the delay behind them. The builder then reported
37.6 ps of skew and a latency of 207.3 to 244.9 ps from the trunk's end.

A first trunk with a buffer every 62 um left the port's driving cell on the first 62 um and put three buffers of about
33 ps each in the path. With one buffer beside the pin and one at the centroid, the latest flop came 6 ps earlier at the
clock tree stage.

Trunk wires
-----------

The kit's width table allows M6 and M7 wires of 0.032 and 0.16 um and nothing between. Under a rule of twice the width
and spacing, the router laid the whole trunk at the default width, marked as a taper, and the extraction gave 2.43 kOhm
and 22.7 fF for it. The rule now asks for 0.16 um with 0.072 um of spacing, the spacing that the kit's table gives
wide wires. The trunk was routed at that width without router violations, at 0.63 kOhm and 36.6 fF.

Results
-------

The clock figures come from the clock report on the final DEF with the flow's extraction, the timing from the ECO
stage. The baseline's ECO stage was run again with the current ECO script, which reads the new extraction back before
it reports, so its hold at FF reads +8.6 ps here against +9.1 ps in route-6.

.. table:: Clock tree per corner (ps)

   ======  ========  ==============  ==============  ===========  ===========  ==============  ===============
   corner  layout    flops           all sinks       skew, flops  skew, all    clock gates     port registers
   ======  ========  ==============  ==============  ===========  ===========  ==============  ===============
   SS      route-6   240.4 to 287.6  240.4 to 297.2  47.1         56.7         114.4 to 226.6  -7.8 to +15.9
   SS      trunk-1   284.5 to 322.1  284.5 to 333.4  37.6         48.9         174.6 to 267.1  -9.5 to +19.9
   TT      route-6   178.0 to 213.8  178.0 to 218.7  35.9         40.8         84.0 to 168.0   -5.6 to +13.3
   TT      trunk-1   209.4 to 241.4  209.4 to 243.8  32.0         34.4         131.1 to 197.1  -6.7 to +14.5
   FF      route-6   142.2 to 173.7  142.2 to 175.1  31.5         32.9         67.3 to 135.6   -4.9 to +12.0
   FF      trunk-1   166.3 to 201.3  166.3 to 201.3  35.0         35.0         107.6 to 157.5  -5.5 to +11.1
   ======  ========  ==============  ==============  ===========  ===========  ==============  ===============

.. table:: Layout

   ===================================  ==========  ==========
   figure                               route-6     trunk-1
   ===================================  ==========  ==========
   setup at SS, global route (ps)       +8.0        +7.3
   hold at FF, global route (ps)        +7.0        +6.9
   setup at SS, extracted (ps)          +9.9        +9.1
   hold at FF, extracted (ps)           +8.6        +8.1
   router violations                    0           0
   wire length (um)                     546,478     551,912
   clock buffers on ``clk``             710         874
   standard cells                       94,118      94,811
   standard cell area (um2)             13,970.6    14,078.3
   ===================================  ==========  ==========

The trunk adds 36 ps of insertion at SS and 26 ps at FF, because it puts two buffers and the trunk wire ahead of a
tree whose latency from the centroid is only 30 to 40 ps below that of the tree from the pin. It meets every clock
limit. Skew over all sinks falls by 7.8 ps at SS and 6.4 ps at TT and rises by 2.1 ps at FF. The baseline's SS figure
of 56.7 ps had been left out of the report, which counted only the flops. The separate gated trees add 162 clock
buffers.

Unchecked
---------

Each layout was built once from the same placement, so differences of a few picoseconds in skew and slack are within
what a small change of the tree or the repair could move. The netlist is the one route-6 was built from, not the
current RTL. The sign-off command, the equivalence check and the deck's rules on the wide wires were not run on this
layout. Shift mode was not timed. Nothing holds the trunk on M6 and M7 but the router's choice, since the flow routes
every clock net above the registers on M4 to M7. The depth at which the port registers sit below the trunk was not
checked.
