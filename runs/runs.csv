run,date,commit or state,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cells,area um2,note
001-flow-first-placement,2026-12-20,8c12132 with the flow uncommitted,detailed placement,-0.517,-565.6,0.026,0.099,,63197,20815,barred cells set before the floorplan's repair; no setup repair after placement; hold at SS with ideal clocks
002-placement-repair,2026-12-20,8c12132 with the flow uncommitted,detailed placement and setup repair,-0.255,-226.8,0.025,0.098,,63599,20851,RTL logic depth of 40 levels in u_login counts; hold at SS with ideal clocks
003-equivalence-reset,2026-12-20,8c12132 with the flow uncommitted,equivalence of the placed netlist,,,,,,,,resets named and golden_x dont_care: inconclusive after 17 min before; equivalent in 35 s after
004-early-signoff,2026-12-20,8c12132 with the flow uncommitted,early sign-off of the placed DEF,,,,,,63599,20851,fails without [[mode]] entries for func and shift; partial with all five early checks passing once they are listed
