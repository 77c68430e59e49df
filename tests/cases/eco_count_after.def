# ---------------------------------------------------------------------
# eco_count_after.def
# Bad input: two cells added and one moved, over 2%
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 14000 ) ;
COMPONENTS 105 ;
    - _1000_ INVx1_ASAP7_75t_R + PLACED ( 16092 3240 ) FS ;
    - _1001_ BUFx2_ASAP7_75t_R + PLACED ( 14148 11070 ) N ;
    - _1002_ BUFx2_ASAP7_75t_R + PLACED ( 1404 9180 ) FS ;
    - _1004_ BUFx2_ASAP7_75t_R + PLACED ( 16254 9180 ) FS ;
    - _1005_ INVx1_ASAP7_75t_R + PLACED ( 7452 3510 ) FS ;
    - _1006_ NAND2xp33_ASAP7_75t_R + PLACED ( 2808 3780 ) N ;
    - _1007_ AO21x1_ASAP7_75t_R + PLACED ( 1890 5670 ) FS ;
    - _1008_ BUFx2_ASAP7_75t_R + PLACED ( 11772 8370 ) FS ;
    - _1009_ BUFx2_ASAP7_75t_R + PLACED ( 13338 3240 ) FS ;
    - _1010_ INVx2_ASAP7_75t_R + PLACED ( 2052 3240 ) FS ;
    - _1011_ INVx1_ASAP7_75t_R + PLACED ( 8208 8370 ) FS ;
    - _1012_ SDFHx1_ASAP7_75t_R + PLACED ( 15066 7560 ) FS ;
    - _1013_ BUFx2_ASAP7_75t_R + PLACED ( 17226 8100 ) N ;
    - _1014_ AO21x1_ASAP7_75t_R + PLACED ( 1836 5670 ) N ;
    - _1015_ AO21x1_ASAP7_75t_R + PLACED ( 16038 10800 ) N ;
    - _1016_ INVx1_ASAP7_75t_R + PLACED ( 16902 5670 ) FS ;
    - _1017_ NAND2xp33_ASAP7_75t_R + PLACED ( 2808 9180 ) FS ;
    - _1018_ NAND2xp33_ASAP7_75t_R + PLACED ( 10584 2160 ) FS ;
    - _1019_ INVx1_ASAP7_75t_R + PLACED ( 1620 5940 ) FS ;
    - _1020_ SDFHx1_ASAP7_75t_R + PLACED ( 4536 1620 ) N ;
    - _1021_ SDFHx1_ASAP7_75t_R + PLACED ( 10206 10530 ) FS ;
    - _1022_ BUFx2_ASAP7_75t_R + PLACED ( 7560 1620 ) FS ;
    - _1023_ NAND2xp33_ASAP7_75t_R + PLACED ( 3186 2700 ) N ;
    - _1024_ INVx1_ASAP7_75t_R + PLACED ( 12312 5940 ) FS ;
    - _1025_ INVx1_ASAP7_75t_R + PLACED ( 2214 6750 ) FS ;
    - _1026_ AO21x1_ASAP7_75t_R + PLACED ( 4860 7560 ) FS ;
    - _1027_ SDFHx1_ASAP7_75t_R + PLACED ( 15444 7560 ) N ;
    - _1028_ BUFx2_ASAP7_75t_R + PLACED ( 15066 5670 ) FS ;
    - _1029_ INVx1_ASAP7_75t_R + PLACED ( 9396 8370 ) FS ;
    - _1030_ BUFx2_ASAP7_75t_R + PLACED ( 9450 10530 ) FS ;
    - _1031_ NAND2xp33_ASAP7_75t_R + PLACED ( 12528 11070 ) FS ;
    - _1032_ NAND2xp33_ASAP7_75t_R + PLACED ( 11448 11610 ) N ;
    - _1033_ NAND2xp33_ASAP7_75t_R + PLACED ( 10260 8910 ) FS ;
    - _1034_ AO21x1_ASAP7_75t_R + PLACED ( 8748 9450 ) N ;
    - _1035_ BUFx2_ASAP7_75t_R + PLACED ( 2754 1350 ) FS ;
    - _1036_ AO21x1_ASAP7_75t_R + PLACED ( 13662 6210 ) FS ;
    - _1037_ INVx1_ASAP7_75t_R + PLACED ( 11124 4050 ) FS ;
    - _1038_ AO21x1_ASAP7_75t_R + PLACED ( 8370 6210 ) FS ;
    - _1039_ NAND2xp33_ASAP7_75t_R + PLACED ( 1782 10800 ) N ;
    - _1040_ AO21x1_ASAP7_75t_R + PLACED ( 14904 4860 ) FS ;
    - _1041_ INVx1_ASAP7_75t_R + PLACED ( 10098 4050 ) FS ;
    - _1042_ NAND2xp33_ASAP7_75t_R + PLACED ( 3888 11340 ) FS ;
    - _1043_ AO21x1_ASAP7_75t_R + PLACED ( 7236 8640 ) N ;
    - _1044_ NAND2xp33_ASAP7_75t_R + PLACED ( 10368 4590 ) FS ;
    - _1045_ AO21x1_ASAP7_75t_R + PLACED ( 7290 2970 ) N ;
    - _1046_ BUFx2_ASAP7_75t_R + PLACED ( 6318 6480 ) N ;
    - _1047_ AO21x1_ASAP7_75t_R + PLACED ( 10476 2430 ) FS ;
    - _1048_ BUFx2_ASAP7_75t_R + PLACED ( 4644 8100 ) FS ;
    - _1049_ BUFx2_ASAP7_75t_R + PLACED ( 8532 8910 ) FS ;
    - _1050_ SDFHx1_ASAP7_75t_R + PLACED ( 9072 8100 ) FS ;
    - _1051_ NAND2xp33_ASAP7_75t_R + PLACED ( 12474 3510 ) N ;
    - _1052_ NAND2xp33_ASAP7_75t_R + PLACED ( 14256 11610 ) FS ;
    - _1053_ BUFx2_ASAP7_75t_R + PLACED ( 7182 1620 ) FS ;
    - _1054_ BUFx2_ASAP7_75t_R + PLACED ( 9018 10260 ) FS ;
    - _1055_ INVx1_ASAP7_75t_R + PLACED ( 2916 11070 ) FS ;
    - _1056_ NAND2xp33_ASAP7_75t_R + PLACED ( 7830 1620 ) N ;
    - _1057_ BUFx2_ASAP7_75t_R + PLACED ( 6534 8370 ) N ;
    - _1058_ NAND2xp33_ASAP7_75t_R + PLACED ( 14364 2970 ) N ;
    - _1059_ BUFx2_ASAP7_75t_R + PLACED ( 9342 5130 ) N ;
    - _1060_ BUFx2_ASAP7_75t_R + PLACED ( 15876 8100 ) N ;
    - _1061_ BUFx2_ASAP7_75t_R + PLACED ( 4212 6750 ) N ;
    - _1062_ AO21x1_ASAP7_75t_R + PLACED ( 15984 9180 ) N ;
    - _1063_ AO21x1_ASAP7_75t_R + PLACED ( 7182 4320 ) N ;
    - _1064_ BUFx2_ASAP7_75t_R + PLACED ( 4374 3780 ) N ;
    - _1065_ AO21x1_ASAP7_75t_R + PLACED ( 4590 1080 ) FS ;
    - _1066_ BUFx2_ASAP7_75t_R + PLACED ( 12096 1890 ) FS ;
    - _1067_ INVx1_ASAP7_75t_R + PLACED ( 8478 11610 ) FS ;
    - _1068_ NAND2xp33_ASAP7_75t_R + PLACED ( 14148 6480 ) N ;
    - _1069_ NAND2xp33_ASAP7_75t_R + PLACED ( 4536 1620 ) N ;
    - _1070_ NAND2xp33_ASAP7_75t_R + PLACED ( 2970 9180 ) N ;
    - _1071_ NAND2xp33_ASAP7_75t_R + PLACED ( 15282 9720 ) FS ;
    - _1072_ AO21x1_ASAP7_75t_R + PLACED ( 5400 6480 ) N ;
    - _1073_ AO21x1_ASAP7_75t_R + PLACED ( 11718 7560 ) FS ;
    - _1074_ AO21x1_ASAP7_75t_R + PLACED ( 8370 4320 ) FS ;
    - _1075_ SDFHx1_ASAP7_75t_R + PLACED ( 4482 3240 ) N ;
    - _1076_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 10800 ) N ;
    - _1077_ NAND2xp33_ASAP7_75t_R + PLACED ( 11394 8910 ) FS ;
    - _1078_ NAND2xp33_ASAP7_75t_R + PLACED ( 12960 1890 ) FS ;
    - _1079_ SDFHx1_ASAP7_75t_R + PLACED ( 9774 8100 ) FS ;
    - _1080_ SDFHx1_ASAP7_75t_R + PLACED ( 1566 5130 ) N ;
    - _1081_ BUFx2_ASAP7_75t_R + PLACED ( 8532 11070 ) N ;
    - _1082_ SDFHx1_ASAP7_75t_R + PLACED ( 7236 8370 ) N ;
    - _1083_ NAND2xp33_ASAP7_75t_R + PLACED ( 10044 7290 ) FS ;
    - _1084_ NAND2xp33_ASAP7_75t_R + PLACED ( 13878 2970 ) FS ;
    - _1085_ NAND2xp33_ASAP7_75t_R + PLACED ( 9882 10800 ) N ;
    - _1086_ BUFx2_ASAP7_75t_R + PLACED ( 1188 9180 ) N ;
    - _1087_ INVx1_ASAP7_75t_R + PLACED ( 11826 1620 ) N ;
    - _1088_ BUFx2_ASAP7_75t_R + PLACED ( 3780 7560 ) N ;
    - _1089_ NAND2xp33_ASAP7_75t_R + PLACED ( 10476 2970 ) N ;
    - _1090_ NAND2xp33_ASAP7_75t_R + PLACED ( 14364 5940 ) FS ;
    - _1091_ NAND2xp33_ASAP7_75t_R + PLACED ( 2052 10800 ) N ;
    - _1092_ NAND2xp33_ASAP7_75t_R + PLACED ( 16362 2700 ) N ;
    - _1093_ BUFx2_ASAP7_75t_R + PLACED ( 10044 10800 ) N ;
    - _1094_ NAND2xp33_ASAP7_75t_R + PLACED ( 7722 4050 ) N ;
    - _1095_ SDFHx1_ASAP7_75t_R + PLACED ( 11934 5400 ) FS ;
    - _1096_ BUFx2_ASAP7_75t_R + PLACED ( 12042 7020 ) FS ;
    - _1097_ NAND2xp33_ASAP7_75t_R + PLACED ( 11448 9720 ) N ;
    - _1098_ SDFHx1_ASAP7_75t_R + PLACED ( 5508 8100 ) FS ;
    - _1099_ INVx1_ASAP7_75t_R + PLACED ( 12150 3510 ) N ;
    - eco_a__2001_ AND2x2_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - u_walker.skip_toggle\$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 5616 5400 ) FS ;
    - FILLER_0_0 DECAPx1_ASAP7_75t_R + PLACED ( 1080 12150 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + PLACED ( 1134 12150 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + PLACED ( 1188 12150 ) N ;
    - FILLER_0_3 DECAPx1_ASAP7_75t_R + PLACED ( 1242 12150 ) N ;
END COMPONENTS
END DESIGN
