run,date,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,commit
slice back end run 0 (SRAMs abutting),2026-12-20,pf_slice,detailed route,-0.169,-7.249,0.010,0,2,3100,88fe11d
slice back end run 1 (SRAM gap; RTL 0c5328d),2026-12-20,pf_slice,finish and views,-0.173,-7.297,0.010,0,0,3119,17ed377
slice back end run 2 (RTL ae9d173),2026-12-20,pf_slice,finish and views,-0.166,-6.838,0.008,0,0,3149,17ed377
