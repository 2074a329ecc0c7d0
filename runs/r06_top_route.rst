r06: clock tree and routing of the top
======================================

The top was placed on the routed partition's views (abstract LEF with the M6 spine
bands open, Liberty written one corner a session), and its tree built as a trunk
along the south strip.

Building each gated branch as a net of its own spread the top's registers over
540 to 983 ps. Building the gated branches first and the tap tree after gave 648
to 669 ps, and three delay stages on the partitions' branch of the trunk then
balanced the two: the partitions' clock pins arrive within 1.4 ps of each other
(305.3 to 306.7 ps at SS), their registers at 602.6 to 604.1 ps against the top's
610.4 ps (374.3 to 375.7 against 386.4 ps at FF).

The second input column's pin edge sat on an M5 track, and the router landed vias
on the pins 24 nm from the banks' supply straps, 630 markers that would not clear.
Widening the column gap from 10.8 to 10.84 um moved the edge off the track and the
count went to 0. In shift mode ``rst_n`` and ``ring_rst_n`` missed hold by 81 and
44 ps into their synchronizers, because repair reads only the functional
constraints; delay chains of 12 and 6 stages brought them to +31 ps at SS and
+10 ps at FF. Splitting every scan-enable net longer than 80 um (138 buffers)
cleared 1.1 ns slews on that tree.

Sign-off of the layout checks::

    PASS placement   26,233 cells, 66.6% of the core, cell area 3,576 um2
    PASS routing     0 router violations, 306,491 um of wire
    PASS slack       setup +80.9 ps (SS), hold +9.6 ps (FF)
    PASS clocks      latency 551 ps, skew 31.3 ps, port skew 12.0 ps, slew 20.1 ps
    PASS electrical

Not run at the top: the whole sign-off run, drc, lvs, IR drop and flat timing
across the hierarchy. Whether the north strip and the M6 spine bands over
processors 0 and 1 stayed lightly used was not measured; their global-route
capacity was only halved.
