VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 110 ;
# _1004_ to LVT, eco1_buf_0 added, fill redone
    - u_data.macros\[0\].u_ram fakeram_256x128
      + FIXED ( 5000 10800 ) N
      + HALO 1000 1000 1000 1000 ;
    - _1000_ NAND2x1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - _1001_ AO21x1_ASAP7_75t_R + PLACED ( 31080 1080 ) N ;
    - _1002_ INVx1_ASAP7_75t_R + PLACED ( 32160 1080 ) N ;
    - _1003_ NOR2x1_ASAP7_75t_L + PLACED ( 33240 1080 ) N ;
    - _1004_ BUFx2_ASAP7_75t_L + PLACED ( 34320 1080 ) N ;
    - _1005_ OAI21x1_ASAP7_75t_R + PLACED ( 35400 1080 ) N ;
    - _1006_ XOR2x2_ASAP7_75t_L + PLACED ( 36480 1080 ) N ;
    - _1007_ HB4xp67_ASAP7_75t_R + PLACED ( 37560 1080 ) N ;
    - _1008_ NAND2x1_ASAP7_75t_R + PLACED ( 38640 1080 ) N ;
    - _1009_ AO21x1_ASAP7_75t_R + PLACED ( 39720 1080 ) N ;
    - _1010_ INVx1_ASAP7_75t_R + PLACED ( 40800 1080 ) N ;
    - _1011_ NOR2x1_ASAP7_75t_L + PLACED ( 41880 1080 ) N ;
    - _1012_ BUFx2_ASAP7_75t_R + PLACED ( 42960 1080 ) N ;
    - _1013_ OAI21x1_ASAP7_75t_R + PLACED ( 44040 1080 ) N ;
    - _1014_ XOR2x2_ASAP7_75t_L + PLACED ( 45120 1080 ) N ;
    - _1015_ HB4xp67_ASAP7_75t_R + PLACED ( 46200 1080 ) N ;
    - _1016_ NAND2x1_ASAP7_75t_R + PLACED ( 47280 1080 ) N ;
    - _1017_ AO21x1_ASAP7_75t_R + PLACED ( 48360 1080 ) N ;
    - _1018_ INVx1_ASAP7_75t_R + PLACED ( 49440 1080 ) N ;
    - _1019_ NOR2x1_ASAP7_75t_L + PLACED ( 50520 1080 ) N ;
    - _1020_ BUFx2_ASAP7_75t_R + PLACED ( 30000 3240 ) FS ;
    - _1021_ OAI21x1_ASAP7_75t_R + PLACED ( 31080 3240 ) FS ;
    - _1022_ XOR2x2_ASAP7_75t_L + PLACED ( 32160 3240 ) FS ;
    - _1023_ HB4xp67_ASAP7_75t_R + PLACED ( 33240 3240 ) FS ;
    - _1024_ NAND2x1_ASAP7_75t_R + PLACED ( 34320 3240 ) FS ;
    - _1025_ AO21x1_ASAP7_75t_R + PLACED ( 35400 3240 ) FS ;
    - _1026_ INVx1_ASAP7_75t_R + PLACED ( 36480 3240 ) FS ;
    - _1027_ NOR2x1_ASAP7_75t_L + PLACED ( 37560 3240 ) FS ;
    - _1028_ BUFx2_ASAP7_75t_R + PLACED ( 38640 3240 ) FS ;
    - _1029_ OAI21x1_ASAP7_75t_R + PLACED ( 39720 3240 ) FS ;
    - _1030_ XOR2x2_ASAP7_75t_L + PLACED ( 40800 3240 ) FS ;
    - _1031_ HB4xp67_ASAP7_75t_R + PLACED ( 41880 3240 ) FS ;
    - _1032_ NAND2x1_ASAP7_75t_R + PLACED ( 42960 3240 ) FS ;
    - _1033_ AO21x1_ASAP7_75t_R + PLACED ( 44040 3240 ) FS ;
    - _1034_ INVx1_ASAP7_75t_R + PLACED ( 45120 3240 ) FS ;
    - _1035_ NOR2x1_ASAP7_75t_L + PLACED ( 46200 3240 ) FS ;
    - _1036_ BUFx2_ASAP7_75t_R + PLACED ( 47280 3240 ) FS ;
    - _1037_ OAI21x1_ASAP7_75t_R + PLACED ( 48360 3240 ) FS ;
    - _1038_ XOR2x2_ASAP7_75t_L + PLACED ( 49440 3240 ) FS ;
    - _1039_ HB4xp67_ASAP7_75t_R + PLACED ( 50520 3240 ) FS ;
    - _1040_ NAND2x1_ASAP7_75t_R + PLACED ( 30000 5400 ) N ;
    - _1041_ AO21x1_ASAP7_75t_R + PLACED ( 31080 5400 ) N ;
    - _1042_ INVx1_ASAP7_75t_R + PLACED ( 32160 5400 ) N ;
    - _1043_ NOR2x1_ASAP7_75t_L + PLACED ( 33240 5400 ) N ;
    - _1044_ BUFx2_ASAP7_75t_R + PLACED ( 34320 5400 ) N ;
    - _1045_ OAI21x1_ASAP7_75t_R + PLACED ( 35400 5400 ) N ;
    - _1046_ XOR2x2_ASAP7_75t_L + PLACED ( 36480 5400 ) N ;
    - _1047_ HB4xp67_ASAP7_75t_R + PLACED ( 37560 5400 ) N ;
    - _1048_ NAND2x1_ASAP7_75t_R + PLACED ( 38640 5400 ) N ;
    - _1049_ AO21x1_ASAP7_75t_R + PLACED ( 39720 5400 ) N ;
    - _1050_ INVx1_ASAP7_75t_R + PLACED ( 40800 5400 ) N ;
    - _1051_ NOR2x1_ASAP7_75t_L + PLACED ( 41880 5400 ) N ;
    - _1052_ BUFx2_ASAP7_75t_R + PLACED ( 42960 5400 ) N ;
    - _1053_ OAI21x1_ASAP7_75t_R + PLACED ( 44040 5400 ) N ;
    - _1054_ XOR2x2_ASAP7_75t_L + PLACED ( 45120 5400 ) N ;
    - _1055_ HB4xp67_ASAP7_75t_R + PLACED ( 46200 5400 ) N ;
    - _1056_ NAND2x1_ASAP7_75t_R + PLACED ( 47280 5400 ) N ;
    - _1057_ AO21x1_ASAP7_75t_R + PLACED ( 48360 5400 ) N ;
    - _1058_ INVx1_ASAP7_75t_R + PLACED ( 49440 5400 ) N ;
    - _1059_ NOR2x1_ASAP7_75t_L + PLACED ( 50520 5400 ) N ;
    - _1060_ BUFx2_ASAP7_75t_R + PLACED ( 30000 7560 ) FS ;
    - _1061_ OAI21x1_ASAP7_75t_R + PLACED ( 31080 7560 ) FS ;
    - _1062_ XOR2x2_ASAP7_75t_L + PLACED ( 32160 7560 ) FS ;
    - _1063_ HB4xp67_ASAP7_75t_R + PLACED ( 33240 7560 ) FS ;
    - _1064_ NAND2x1_ASAP7_75t_R + PLACED ( 34320 7560 ) FS ;
    - _1065_ AO21x1_ASAP7_75t_R + PLACED ( 35400 7560 ) FS ;
    - _1066_ INVx1_ASAP7_75t_R + PLACED ( 36480 7560 ) FS ;
    - _1067_ NOR2x1_ASAP7_75t_L + PLACED ( 37560 7560 ) FS ;
    - _1068_ BUFx2_ASAP7_75t_R + PLACED ( 38640 7560 ) FS ;
    - _1069_ OAI21x1_ASAP7_75t_R + PLACED ( 39720 7560 ) FS ;
    - _1070_ XOR2x2_ASAP7_75t_L + PLACED ( 40800 7560 ) FS ;
    - _1071_ HB4xp67_ASAP7_75t_R + PLACED ( 41880 7560 ) FS ;
    - _1072_ NAND2x1_ASAP7_75t_R + PLACED ( 42960 7560 ) FS ;
    - _1073_ AO21x1_ASAP7_75t_R + PLACED ( 44040 7560 ) FS ;
    - _1074_ INVx1_ASAP7_75t_R + PLACED ( 45120 7560 ) FS ;
    - _1075_ NOR2x1_ASAP7_75t_L + PLACED ( 46200 7560 ) FS ;
    - _1076_ BUFx2_ASAP7_75t_R + PLACED ( 47280 7560 ) FS ;
    - _1077_ OAI21x1_ASAP7_75t_R + PLACED ( 48360 7560 ) FS ;
    - _1078_ XOR2x2_ASAP7_75t_L + PLACED ( 49440 7560 ) FS ;
    - _1079_ HB4xp67_ASAP7_75t_R + PLACED ( 50520 7560 ) FS ;
    - _1080_ NAND2x1_ASAP7_75t_R + PLACED ( 30000 9720 ) N ;
    - _1081_ AO21x1_ASAP7_75t_R + PLACED ( 31080 9720 ) N ;
    - _1082_ INVx1_ASAP7_75t_R + PLACED ( 32160 9720 ) N ;
    - _1083_ NOR2x1_ASAP7_75t_L + PLACED ( 33240 9720 ) N ;
    - _1084_ BUFx2_ASAP7_75t_R + PLACED ( 34320 9720 ) N ;
    - _1085_ OAI21x1_ASAP7_75t_R + PLACED ( 35400 9720 ) N ;
    - _1086_ XOR2x2_ASAP7_75t_L + PLACED ( 36480 9720 ) N ;
    - _1087_ HB4xp67_ASAP7_75t_R + PLACED ( 37560 9720 ) N ;
    - _1088_ NAND2x1_ASAP7_75t_R + PLACED ( 38640 9720 ) N ;
    - _1089_ AO21x1_ASAP7_75t_R + PLACED ( 39720 9720 ) N ;
    - _1090_ INVx1_ASAP7_75t_R + PLACED ( 40800 9720 ) N ;
    - _1091_ NOR2x1_ASAP7_75t_L + PLACED ( 41880 9720 ) N ;
    - u_data.macros\[0\].beat_q\[0\]
        SDFHx1_ASAP7_75t_R
        + SOURCE NETLIST + PLACED ( 52000 21600 ) N ;
    - u_data.macros\[0\].beat_q\[1\] SDFHx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 54000 21600 ) N ;
    - u_data.macros\[0\].beat_q\[2\] SDFHx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 56000 21600 ) N ;
    - u_data.macros\[0\].beat_q\[3\] SDFHx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 58000 21600 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 15120 ) N ;
    - rebuffer7 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31080 15120 ) N
      + PROPERTY origin "post route repair" ;
    - TIE_LO_0 TIELOx1_ASAP7_75t_R + PLACED ( 32160 15120 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 29000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 29000 3240 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 29000 5400 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 29000 7560 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 50000 7560 ) N ;
    - FILLER_0_9 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 50000 20520 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 50500 1080 ) N ;
    - FILLER_2_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 50800 1080 ) N ;
    - FILLER_2_1 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 51800 1080 ) N ;
    - eco1_buf_0 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33240 15120 ) N ;
END COMPONENTS
END DESIGN
