level,stage,cells,flops,buffers,lvt,rvt,slvt,slvt_pct,macros
sce_slice,synth,13179,3711,4,1034,11601,544,4.1,8
sce_slice,place,15029,3711,1414,318,14581,130,0.9,8
sce_merge,synth,50960,8439,229,8790,39198,2972,5.8,8
sce_merge,place,57312,8439,3806,9327,44313,3672,6.4,8
