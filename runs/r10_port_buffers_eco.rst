R10: port buffers and the ECO stage
===================================

RTL of commit ``7037569``, scripts of commit ``0c54fbd``
(``make final TOOL_THREADS=8``), from floorplan to GDS in 13 minutes. This
is the layout that sign-off run R11 judges.

R09 left three kinds of layout miss: 604 ports that met logic with no
buffer, three router markers at the CXL.io queue macro's pin edge (one a
short to VSS), and parasitics that power analysis could not read back. The
scan output gates were renamed without brackets before this run. Placement
now runs ``buffer_ports`` on every port once the chains are stitched, and
the buffers on strip ports join the port strip. A new stage between
detailed routing and fill takes out the wires of every net at a router
marker and of every pin within 1 um of one, routes them again, extracts
the routed wires, repairs slew, capacitance and hold on those parasitics,
and routes again the nets of every new or changed cell.

The marker was studied on R08's database first. The pin
``wdata_in[51]`` of ``fakeregfile_128x64`` is a 24 nm square at the macro's
left edge, level with one of the macro's own VSS stripes on M4 that starts
24 nm inside it, so a wire can only end on the pin from the west. The
extractor keeps nothing while a net is open or shorted, so the markers are
cleared before extraction. Routing only the marked net again left the same
three markers; with the 14 nets of the pins beside it taken out too, the
router closed it in one pass. In this run detailed routing left no marker,
so that step had nothing to do.

==================  =====================================================
Stage               Result
==================  =====================================================
floorplan           312.7 x 104.0 um core, 52.00% after the scan swap;
                    1,155 link and 1,802 fabric port registers in the strip
place               78,712 cells (54.5%), 2,537 of them port buffers; slow
                    func +79.5 ps, capture +79.5 ps, shift +358.6 ps
scan                48 chains (41 core, 6 link, 1 cfg)
clock tree          slow func +75.8 ps; hold at least +10.0 ps at FF
global route        slow func +55.4 ps, hold at least +10.5 ps; 811 gcell
                    edges over the adjusted capacity, every one with free
                    tracks left
track budgets       band 1,048 of 1,218; field 616 of 756; east 7,906 of
                    9,663
detailed route      no markers after 5 rounds (86 s)
ECO                 607 cells added, 174 nets routed again, no markers;
                    extracted: slow func +81.9 ps, capture +81.9 ps, shift
                    +348.7 ps, hold at least +7.9 ps (fast shift)
final               84,773 cells without fill and taps, SLVT 2.9%
==================  =====================================================

The east band now keeps to its budget (7,906 wires against 9,663 free
tracks, from 9,998 in R08). Its cut line runs 1 um above the strip, and the
port buffers now sit in the strip beside their port registers, so fewer
local wires cross it.

The final-stage figures of R06 and R08 were computed without parasitics,
because that stage read none: their hold misses (-40.2 ps in slow shift in
R08) were not real. From this run the final stage reads the ECO's
extracted SPEF.

A first try of the ECO on R08's database also ran setup repair with no
setup miss. The repair resized 23,141 cells and removed 977 buffers for
area, which cost 70 ps of setup slack and 15,291 rerouted nets. Setup
repair now runs in the ECO only when a scene misses setup.
