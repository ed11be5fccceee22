unit,cells,flops,macros,area_um2
u_interp,33542,5533,0,4813.5
u_array,23211,1637,0,3017.3
u_solver,12981,2435,0,1753.1
u_stats,10345,1037,0,1266.0
u_former,8175,1456,0,1060.7
u_axi_regs,2781,293,0,324.2
u_frame_ctrl,1165,205,0,146.3
u_input,1024,255,0,133.6
u_output,845,261,0,128.8
(top level),69,0,0,6.1
u_clock_div,32,10,0,5.0
u_set_ram,2,0,1,1517.7
u_matrix_ram_5,2,0,1,1376.2
u_matrix_ram_4,2,0,1,1376.2
u_matrix_ram_3,2,0,1,1376.2
u_matrix_ram_2,2,0,1,1376.2
u_matrix_ram_1,2,0,1,1376.2
u_matrix_ram_0,2,0,1,1376.2
u_stats_ram_3,2,0,1,1376.2
u_stats_ram_2,2,0,1,1376.2
u_stats_ram_1,2,0,1,1376.2
u_stats_ram_0,2,0,1,1376.2
arjuno_spe,94192,13122,11,27934.3
