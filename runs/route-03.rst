.. ============================================================================
.. route-03.rst  Routed block with fixed port buffers
.. ============================================================================

==============================================
route-03: routed block with fixed port buffers
==============================================

1 Run
=====

The repair stage behind the tree now sets each input port's net and its new
buffer dont-touch as soon as they are wired, after route-02 lost two of them
to setup repair. ``make final gds`` rebuilt the layout from that stage on the
tree of route-01. The routed picture is ``runs/route-03.png``.

2 Results
=========

A scan of the final netlist found no input port, the clocks aside, whose net
reaches anything but a buffer or an inverter. The routed figures on
extracted wires are compared below.

======================================  ==============  ==============
Figure                                  route-02        route-03
======================================  ==============  ==============
Inputs reaching logic without buffer    2               0
WNS at SS (ps)                          +14.7           +16.2
TNS at SS (ps)                          0.0             0.0
Hold at SS (ps)                         +31.6           +35.3
Hold at FF (ps)                         +11.8           +12.0
Flip-flop skew, clk, SS / FF (ps)       48.1 / 27.2     49.5 / 27.8
Insertion delay, clk, SS / FF (ps)      287.7 / 170.4   285.6 / 168.8
Skew, ring_clk, SS / FF (ps)            7.3 / 7.3       7.4 / 6.6
Hold buffers behind the tree            7,921           7,848
Hold buffers on the global routes       2,496           2,622
Global route overflow                   0               0
Router violations                       0               0
Antenna violations                      0               0
Wire length (um)                        384,866         383,552
Cells (taps and fillers aside)          76,688          76,776
Cell area (um2)                         11,448.4        11,474.2
Utilization                             58.15%          58.23%
======================================  ==============  ==============

The sign-off run on this layout is signoff-03.
