Flow checks at global placement
===============================

The partition's placement stage stops before writing ``3_1_gpl.odb`` when a
constraint matches nothing, an endpoint is unconstrained or unclocked, a macro
is illegal, or a supply pin is unconnected (``flow/common/checks.tcl``). Each
rule was seen to fail once on a bad input made by hand in a scratch folder,
and to pass on the real design (placement run of 05:20, 4 threads):

=====================  ===========================================  ===================================================
Rule                   Bad input                                    What the flow printed
=====================  ===========================================  ===================================================
constraint matches     SDC with ``cr_*`` renamed ``cr_missing_*``   ``bad.sdc: 2 constraints match nothing``
nothing
unconstrained          SDC without the output delays of ``rel_*``   ``There are 54 unconstrained endpoints``
endpoint               and ``done_*``
illegal macro          one metadata register file moved onto the    ``macro g_meta[1].u_meta/u_macro overlaps
                       other                                        g_meta[0].u_meta/u_macro``
unconnected supply     one cell's VDD pin disconnected              ``1 supply pins are unconnected``
=====================  ===========================================  ===================================================

On the real partition all four pass: ``macros: 6 legal``, scan chains of 572
and 573 flops, and no warning from ``check_setup``.
