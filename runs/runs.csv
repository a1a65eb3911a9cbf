run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
01_trial_placement,2026-12-21,cbd1dc6,detailed placement,0.051,0.000,-0.001,0,n/a,5575,"ideal clocks; setup at SS, hold at FF; 44,251 cells plus 1,946 taps"
