# Written by flow/checks/pin_table.py from release 1.4's final layout of the compact
# derivative (commit e3daa31, run R5): its outline and every pin's shapes, held fixed
units 1000
die 0 0 2961940 1487840
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1003000 -2959540 -997000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1003000 800 -997000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -103000 -2959540 -97000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -103000 800 -97000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1103000 -2959540 -1097000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1103000 800 -1097000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1203000 -2959540 -1197000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1203000 800 -1197000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1303000 -2959540 -1297000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1303000 800 -1297000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1403000 -2959540 -1397000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -1403000 800 -1397000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -203000 -2959540 -197000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -203000 800 -197000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -3000 -2959540 3000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -3000 800 3000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -303000 -2959540 -297000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -303000 800 -297000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -403000 -2959540 -397000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -403000 800 -397000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -503000 -2959540 -497000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -503000 800 -497000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -603000 -2959540 -597000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -603000 800 -597000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -703000 -2959540 -697000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -703000 800 -697000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -803000 -2959540 -797000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -803000 800 -797000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -903000 -2959540 -897000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -2961140 -903000 800 -897000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -1003000 800 -997000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -103000 800 -97000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -1103000 800 -1097000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -1203000 800 -1197000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -1303000 800 -1297000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -1403000 800 -1397000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -203000 800 -197000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -3000 800 3000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -303000 800 -297000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -403000 800 -397000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -503000 800 -497000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -603000 800 -597000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -703000 800 -697000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -803000 800 -797000
pin VGND INOUT GROUND at 2961140 1475440 N met5 -800 -903000 800 -897000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1003000 -2959540 -997000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1003000 800 -997000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -103000 -2959540 -97000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -103000 800 -97000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1103000 -2959540 -1097000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1103000 800 -1097000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1203000 -2959540 -1197000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1203000 800 -1197000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1303000 -2959540 -1297000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1303000 800 -1297000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1403000 -2959540 -1397000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -1403000 800 -1397000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -203000 -2959540 -197000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -203000 800 -197000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -3000 -2959540 3000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -3000 800 3000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -303000 -2959540 -297000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -303000 800 -297000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -403000 -2959540 -397000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -403000 800 -397000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -503000 -2959540 -497000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -503000 800 -497000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -603000 -2959540 -597000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -603000 800 -597000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -703000 -2959540 -697000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -703000 800 -697000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -803000 -2959540 -797000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -803000 800 -797000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -903000 -2959540 -897000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -2961140 -903000 800 -897000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -1003000 800 -997000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -103000 800 -97000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -1103000 800 -1097000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -1203000 800 -1197000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -1303000 800 -1297000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -1403000 800 -1397000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -203000 800 -197000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -3000 800 3000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -303000 800 -297000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -403000 800 -397000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -503000 800 -497000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -603000 800 -597000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -703000 800 -697000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -803000 800 -797000
pin VPWR INOUT POWER at 2961140 1425440 N met5 -800 -903000 800 -897000
pin cfg_in_data[0] INPUT SIGNAL at 575690 245 N met2 -70 -245 70 245
pin cfg_in_data[10] INPUT SIGNAL at 625830 245 N met2 -70 -245 70 245
pin cfg_in_data[11] INPUT SIGNAL at 630890 245 N met2 -70 -245 70 245
pin cfg_in_data[12] INPUT SIGNAL at 635950 245 N met2 -70 -245 70 245
pin cfg_in_data[13] INPUT SIGNAL at 641010 245 N met2 -70 -245 70 245
pin cfg_in_data[14] INPUT SIGNAL at 645610 245 N met2 -70 -245 70 245
pin cfg_in_data[15] INPUT SIGNAL at 650670 245 N met2 -70 -245 70 245
pin cfg_in_data[16] INPUT SIGNAL at 655730 245 N met2 -70 -245 70 245
pin cfg_in_data[17] INPUT SIGNAL at 660790 245 N met2 -70 -245 70 245
pin cfg_in_data[18] INPUT SIGNAL at 665850 245 N met2 -70 -245 70 245
pin cfg_in_data[19] INPUT SIGNAL at 670910 245 N met2 -70 -245 70 245
pin cfg_in_data[1] INPUT SIGNAL at 580750 245 N met2 -70 -245 70 245
pin cfg_in_data[20] INPUT SIGNAL at 675970 245 N met2 -70 -245 70 245
pin cfg_in_data[21] INPUT SIGNAL at 680570 245 N met2 -70 -245 70 245
pin cfg_in_data[22] INPUT SIGNAL at 685630 245 N met2 -70 -245 70 245
pin cfg_in_data[23] INPUT SIGNAL at 690690 245 N met2 -70 -245 70 245
pin cfg_in_data[24] INPUT SIGNAL at 695750 245 N met2 -70 -245 70 245
pin cfg_in_data[25] INPUT SIGNAL at 700810 245 N met2 -70 -245 70 245
pin cfg_in_data[26] INPUT SIGNAL at 705870 245 N met2 -70 -245 70 245
pin cfg_in_data[27] INPUT SIGNAL at 710930 245 N met2 -70 -245 70 245
pin cfg_in_data[28] INPUT SIGNAL at 715990 245 N met2 -70 -245 70 245
pin cfg_in_data[29] INPUT SIGNAL at 720590 245 N met2 -70 -245 70 245
pin cfg_in_data[2] INPUT SIGNAL at 585810 245 N met2 -70 -245 70 245
pin cfg_in_data[30] INPUT SIGNAL at 725650 245 N met2 -70 -245 70 245
pin cfg_in_data[31] INPUT SIGNAL at 730710 245 N met2 -70 -245 70 245
pin cfg_in_data[3] INPUT SIGNAL at 590870 245 N met2 -70 -245 70 245
pin cfg_in_data[4] INPUT SIGNAL at 595930 245 N met2 -70 -245 70 245
pin cfg_in_data[5] INPUT SIGNAL at 600990 245 N met2 -70 -245 70 245
pin cfg_in_data[6] INPUT SIGNAL at 605590 245 N met2 -70 -245 70 245
pin cfg_in_data[7] INPUT SIGNAL at 610650 245 N met2 -70 -245 70 245
pin cfg_in_data[8] INPUT SIGNAL at 615710 245 N met2 -70 -245 70 245
pin cfg_in_data[9] INPUT SIGNAL at 620770 245 N met2 -70 -245 70 245
pin cfg_in_ready OUTPUT SIGNAL at 740830 245 N met2 -70 -245 70 245
pin cfg_in_valid INPUT SIGNAL at 735770 245 N met2 -70 -245 70 245
pin cfg_out_data[0] OUTPUT SIGNAL at 750950 245 N met2 -70 -245 70 245
pin cfg_out_data[10] OUTPUT SIGNAL at 800630 245 N met2 -70 -245 70 245
pin cfg_out_data[11] OUTPUT SIGNAL at 805690 245 N met2 -70 -245 70 245
pin cfg_out_data[12] OUTPUT SIGNAL at 810750 245 N met2 -70 -245 70 245
pin cfg_out_data[13] OUTPUT SIGNAL at 815810 245 N met2 -70 -245 70 245
pin cfg_out_data[14] OUTPUT SIGNAL at 820870 245 N met2 -70 -245 70 245
pin cfg_out_data[15] OUTPUT SIGNAL at 825930 245 N met2 -70 -245 70 245
pin cfg_out_data[16] OUTPUT SIGNAL at 830990 245 N met2 -70 -245 70 245
pin cfg_out_data[17] OUTPUT SIGNAL at 835590 245 N met2 -70 -245 70 245
pin cfg_out_data[18] OUTPUT SIGNAL at 840650 245 N met2 -70 -245 70 245
pin cfg_out_data[19] OUTPUT SIGNAL at 845710 245 N met2 -70 -245 70 245
pin cfg_out_data[1] OUTPUT SIGNAL at 756010 245 N met2 -70 -245 70 245
pin cfg_out_data[20] OUTPUT SIGNAL at 850770 245 N met2 -70 -245 70 245
pin cfg_out_data[21] OUTPUT SIGNAL at 855830 245 N met2 -70 -245 70 245
pin cfg_out_data[22] OUTPUT SIGNAL at 860890 245 N met2 -70 -245 70 245
pin cfg_out_data[23] OUTPUT SIGNAL at 865950 245 N met2 -70 -245 70 245
pin cfg_out_data[24] OUTPUT SIGNAL at 871010 245 N met2 -70 -245 70 245
pin cfg_out_data[25] OUTPUT SIGNAL at 875610 245 N met2 -70 -245 70 245
pin cfg_out_data[26] OUTPUT SIGNAL at 880670 245 N met2 -70 -245 70 245
pin cfg_out_data[27] OUTPUT SIGNAL at 885730 245 N met2 -70 -245 70 245
pin cfg_out_data[28] OUTPUT SIGNAL at 890790 245 N met2 -70 -245 70 245
pin cfg_out_data[29] OUTPUT SIGNAL at 895850 245 N met2 -70 -245 70 245
pin cfg_out_data[2] OUTPUT SIGNAL at 760610 245 N met2 -70 -245 70 245
pin cfg_out_data[30] OUTPUT SIGNAL at 900910 245 N met2 -70 -245 70 245
pin cfg_out_data[31] OUTPUT SIGNAL at 905970 245 N met2 -70 -245 70 245
pin cfg_out_data[3] OUTPUT SIGNAL at 765670 245 N met2 -70 -245 70 245
pin cfg_out_data[4] OUTPUT SIGNAL at 770730 245 N met2 -70 -245 70 245
pin cfg_out_data[5] OUTPUT SIGNAL at 775790 245 N met2 -70 -245 70 245
pin cfg_out_data[6] OUTPUT SIGNAL at 780850 245 N met2 -70 -245 70 245
pin cfg_out_data[7] OUTPUT SIGNAL at 785910 245 N met2 -70 -245 70 245
pin cfg_out_data[8] OUTPUT SIGNAL at 790970 245 N met2 -70 -245 70 245
pin cfg_out_data[9] OUTPUT SIGNAL at 795570 245 N met2 -70 -245 70 245
pin cfg_out_ready INPUT SIGNAL at 915630 245 N met2 -70 -245 70 245
pin cfg_out_valid OUTPUT SIGNAL at 910570 245 N met2 -70 -245 70 245
pin ctrl_clk INPUT SIGNAL at 745890 245 N met2 -70 -245 70 245
pin ctrl_rst_n INPUT SIGNAL at 400 535500 N met3 -400 -150 400 150
pin line_clk INPUT SIGNAL at 1487870 1487595 N met2 -70 -245 70 245
pin line_rst_n INPUT SIGNAL at 400 523940 N met3 -400 -150 400 150
pin marker[0] OUTPUT SIGNAL at 2574390 245 N met2 -70 -245 70 245
pin marker[10] OUTPUT SIGNAL at 2824630 245 N met2 -70 -245 70 245
pin marker[11] OUTPUT SIGNAL at 2849470 245 N met2 -70 -245 70 245
pin marker[12] OUTPUT SIGNAL at 2874310 245 N met2 -70 -245 70 245
pin marker[13] OUTPUT SIGNAL at 2899610 245 N met2 -70 -245 70 245
pin marker[14] OUTPUT SIGNAL at 2924450 245 N met2 -70 -245 70 245
pin marker[15] OUTPUT SIGNAL at 2949290 245 N met2 -70 -245 70 245
pin marker[1] OUTPUT SIGNAL at 2599230 245 N met2 -70 -245 70 245
pin marker[2] OUTPUT SIGNAL at 2624530 245 N met2 -70 -245 70 245
pin marker[3] OUTPUT SIGNAL at 2649370 245 N met2 -70 -245 70 245
pin marker[4] OUTPUT SIGNAL at 2674670 245 N met2 -70 -245 70 245
pin marker[5] OUTPUT SIGNAL at 2699510 245 N met2 -70 -245 70 245
pin marker[6] OUTPUT SIGNAL at 2724350 245 N met2 -70 -245 70 245
pin marker[7] OUTPUT SIGNAL at 2749650 245 N met2 -70 -245 70 245
pin marker[8] OUTPUT SIGNAL at 2774490 245 N met2 -70 -245 70 245
pin marker[9] OUTPUT SIGNAL at 2799330 245 N met2 -70 -245 70 245
pin scan_en INPUT SIGNAL at 400 547060 N met3 -400 -150 400 150
pin scan_in[0] INPUT SIGNAL at 400 570180 N met3 -400 -150 400 150
pin scan_in[10] INPUT SIGNAL at 400 684420 N met3 -400 -150 400 150
pin scan_in[11] INPUT SIGNAL at 400 695980 N met3 -400 -150 400 150
pin scan_in[12] INPUT SIGNAL at 400 706860 N met3 -400 -150 400 150
pin scan_in[13] INPUT SIGNAL at 400 718420 N met3 -400 -150 400 150
pin scan_in[14] INPUT SIGNAL at 400 729980 N met3 -400 -150 400 150
pin scan_in[15] INPUT SIGNAL at 400 741540 N met3 -400 -150 400 150
pin scan_in[1] INPUT SIGNAL at 400 581060 N met3 -400 -150 400 150
pin scan_in[2] INPUT SIGNAL at 400 592620 N met3 -400 -150 400 150
pin scan_in[3] INPUT SIGNAL at 400 604180 N met3 -400 -150 400 150
pin scan_in[4] INPUT SIGNAL at 400 615740 N met3 -400 -150 400 150
pin scan_in[5] INPUT SIGNAL at 400 627300 N met3 -400 -150 400 150
pin scan_in[6] INPUT SIGNAL at 400 638180 N met3 -400 -150 400 150
pin scan_in[7] INPUT SIGNAL at 400 649740 N met3 -400 -150 400 150
pin scan_in[8] INPUT SIGNAL at 400 661300 N met3 -400 -150 400 150
pin scan_in[9] INPUT SIGNAL at 400 672860 N met3 -400 -150 400 150
pin scan_out[0] OUTPUT SIGNAL at 400 753100 N met3 -400 -150 400 150
pin scan_out[10] OUTPUT SIGNAL at 400 867340 N met3 -400 -150 400 150
pin scan_out[11] OUTPUT SIGNAL at 400 878220 N met3 -400 -150 400 150
pin scan_out[12] OUTPUT SIGNAL at 400 889780 N met3 -400 -150 400 150
pin scan_out[13] OUTPUT SIGNAL at 400 901340 N met3 -400 -150 400 150
pin scan_out[14] OUTPUT SIGNAL at 400 912900 N met3 -400 -150 400 150
pin scan_out[15] OUTPUT SIGNAL at 400 924460 N met3 -400 -150 400 150
pin scan_out[1] OUTPUT SIGNAL at 400 763980 N met3 -400 -150 400 150
pin scan_out[2] OUTPUT SIGNAL at 400 775540 N met3 -400 -150 400 150
pin scan_out[3] OUTPUT SIGNAL at 400 787100 N met3 -400 -150 400 150
pin scan_out[4] OUTPUT SIGNAL at 400 798660 N met3 -400 -150 400 150
pin scan_out[5] OUTPUT SIGNAL at 400 810220 N met3 -400 -150 400 150
pin scan_out[6] OUTPUT SIGNAL at 400 821100 N met3 -400 -150 400 150
pin scan_out[7] OUTPUT SIGNAL at 400 832660 N met3 -400 -150 400 150
pin scan_out[8] OUTPUT SIGNAL at 400 844220 N met3 -400 -150 400 150
pin scan_out[9] OUTPUT SIGNAL at 400 855780 N met3 -400 -150 400 150
pin serdes_data[0] OUTPUT SIGNAL at 16330 1487595 N met2 -70 -245 70 245
pin serdes_data[100] OUTPUT SIGNAL at 2322770 1487595 N met2 -70 -245 70 245
pin serdes_data[101] OUTPUT SIGNAL at 2346230 1487595 N met2 -70 -245 70 245
pin serdes_data[102] OUTPUT SIGNAL at 2369230 1487595 N met2 -70 -245 70 245
pin serdes_data[103] OUTPUT SIGNAL at 2392230 1487595 N met2 -70 -245 70 245
pin serdes_data[104] OUTPUT SIGNAL at 2415230 1487595 N met2 -70 -245 70 245
pin serdes_data[105] OUTPUT SIGNAL at 2438230 1487595 N met2 -70 -245 70 245
pin serdes_data[106] OUTPUT SIGNAL at 2461230 1487595 N met2 -70 -245 70 245
pin serdes_data[107] OUTPUT SIGNAL at 2484230 1487595 N met2 -70 -245 70 245
pin serdes_data[108] OUTPUT SIGNAL at 2507690 1487595 N met2 -70 -245 70 245
pin serdes_data[109] OUTPUT SIGNAL at 2530690 1487595 N met2 -70 -245 70 245
pin serdes_data[10] OUTPUT SIGNAL at 246790 1487595 N met2 -70 -245 70 245
pin serdes_data[110] OUTPUT SIGNAL at 2553690 1487595 N met2 -70 -245 70 245
pin serdes_data[111] OUTPUT SIGNAL at 2576690 1487595 N met2 -70 -245 70 245
pin serdes_data[112] OUTPUT SIGNAL at 2599690 1487595 N met2 -70 -245 70 245
pin serdes_data[113] OUTPUT SIGNAL at 2622690 1487595 N met2 -70 -245 70 245
pin serdes_data[114] OUTPUT SIGNAL at 2645690 1487595 N met2 -70 -245 70 245
pin serdes_data[115] OUTPUT SIGNAL at 2669150 1487595 N met2 -70 -245 70 245
pin serdes_data[116] OUTPUT SIGNAL at 2692150 1487595 N met2 -70 -245 70 245
pin serdes_data[117] OUTPUT SIGNAL at 2715150 1487595 N met2 -70 -245 70 245
pin serdes_data[118] OUTPUT SIGNAL at 2738150 1487595 N met2 -70 -245 70 245
pin serdes_data[119] OUTPUT SIGNAL at 2761150 1487595 N met2 -70 -245 70 245
pin serdes_data[11] OUTPUT SIGNAL at 269790 1487595 N met2 -70 -245 70 245
pin serdes_data[120] OUTPUT SIGNAL at 2784150 1487595 N met2 -70 -245 70 245
pin serdes_data[121] OUTPUT SIGNAL at 2807610 1487595 N met2 -70 -245 70 245
pin serdes_data[122] OUTPUT SIGNAL at 2830610 1487595 N met2 -70 -245 70 245
pin serdes_data[123] OUTPUT SIGNAL at 2853610 1487595 N met2 -70 -245 70 245
pin serdes_data[124] OUTPUT SIGNAL at 2876610 1487595 N met2 -70 -245 70 245
pin serdes_data[125] OUTPUT SIGNAL at 2899610 1487595 N met2 -70 -245 70 245
pin serdes_data[126] OUTPUT SIGNAL at 2922610 1487595 N met2 -70 -245 70 245
pin serdes_data[127] OUTPUT SIGNAL at 2945610 1487595 N met2 -70 -245 70 245
pin serdes_data[12] OUTPUT SIGNAL at 292790 1487595 N met2 -70 -245 70 245
pin serdes_data[13] OUTPUT SIGNAL at 316250 1487595 N met2 -70 -245 70 245
pin serdes_data[14] OUTPUT SIGNAL at 339250 1487595 N met2 -70 -245 70 245
pin serdes_data[15] OUTPUT SIGNAL at 362250 1487595 N met2 -70 -245 70 245
pin serdes_data[16] OUTPUT SIGNAL at 385250 1487595 N met2 -70 -245 70 245
pin serdes_data[17] OUTPUT SIGNAL at 408250 1487595 N met2 -70 -245 70 245
pin serdes_data[18] OUTPUT SIGNAL at 431250 1487595 N met2 -70 -245 70 245
pin serdes_data[19] OUTPUT SIGNAL at 454250 1487595 N met2 -70 -245 70 245
pin serdes_data[1] OUTPUT SIGNAL at 39330 1487595 N met2 -70 -245 70 245
pin serdes_data[20] OUTPUT SIGNAL at 477710 1487595 N met2 -70 -245 70 245
pin serdes_data[21] OUTPUT SIGNAL at 500710 1487595 N met2 -70 -245 70 245
pin serdes_data[22] OUTPUT SIGNAL at 523710 1487595 N met2 -70 -245 70 245
pin serdes_data[23] OUTPUT SIGNAL at 546710 1487595 N met2 -70 -245 70 245
pin serdes_data[24] OUTPUT SIGNAL at 569710 1487595 N met2 -70 -245 70 245
pin serdes_data[25] OUTPUT SIGNAL at 592710 1487595 N met2 -70 -245 70 245
pin serdes_data[26] OUTPUT SIGNAL at 615710 1487595 N met2 -70 -245 70 245
pin serdes_data[27] OUTPUT SIGNAL at 639170 1487595 N met2 -70 -245 70 245
pin serdes_data[28] OUTPUT SIGNAL at 662170 1487595 N met2 -70 -245 70 245
pin serdes_data[29] OUTPUT SIGNAL at 685170 1487595 N met2 -70 -245 70 245
pin serdes_data[2] OUTPUT SIGNAL at 62330 1487595 N met2 -70 -245 70 245
pin serdes_data[30] OUTPUT SIGNAL at 708170 1487595 N met2 -70 -245 70 245
pin serdes_data[31] OUTPUT SIGNAL at 731170 1487595 N met2 -70 -245 70 245
pin serdes_data[32] OUTPUT SIGNAL at 754170 1487595 N met2 -70 -245 70 245
pin serdes_data[33] OUTPUT SIGNAL at 777170 1487595 N met2 -70 -245 70 245
pin serdes_data[34] OUTPUT SIGNAL at 800630 1487595 N met2 -70 -245 70 245
pin serdes_data[35] OUTPUT SIGNAL at 823630 1487595 N met2 -70 -245 70 245
pin serdes_data[36] OUTPUT SIGNAL at 846630 1487595 N met2 -70 -245 70 245
pin serdes_data[37] OUTPUT SIGNAL at 869630 1487595 N met2 -70 -245 70 245
pin serdes_data[38] OUTPUT SIGNAL at 892630 1487595 N met2 -70 -245 70 245
pin serdes_data[39] OUTPUT SIGNAL at 915630 1487595 N met2 -70 -245 70 245
pin serdes_data[3] OUTPUT SIGNAL at 85330 1487595 N met2 -70 -245 70 245
pin serdes_data[40] OUTPUT SIGNAL at 939090 1487595 N met2 -70 -245 70 245
pin serdes_data[41] OUTPUT SIGNAL at 962090 1487595 N met2 -70 -245 70 245
pin serdes_data[42] OUTPUT SIGNAL at 985090 1487595 N met2 -70 -245 70 245
pin serdes_data[43] OUTPUT SIGNAL at 1008090 1487595 N met2 -70 -245 70 245
pin serdes_data[44] OUTPUT SIGNAL at 1031090 1487595 N met2 -70 -245 70 245
pin serdes_data[45] OUTPUT SIGNAL at 1054090 1487595 N met2 -70 -245 70 245
pin serdes_data[46] OUTPUT SIGNAL at 1077090 1487595 N met2 -70 -245 70 245
pin serdes_data[47] OUTPUT SIGNAL at 1100550 1487595 N met2 -70 -245 70 245
pin serdes_data[48] OUTPUT SIGNAL at 1123550 1487595 N met2 -70 -245 70 245
pin serdes_data[49] OUTPUT SIGNAL at 1146550 1487595 N met2 -70 -245 70 245
pin serdes_data[4] OUTPUT SIGNAL at 108330 1487595 N met2 -70 -245 70 245
pin serdes_data[50] OUTPUT SIGNAL at 1169550 1487595 N met2 -70 -245 70 245
pin serdes_data[51] OUTPUT SIGNAL at 1192550 1487595 N met2 -70 -245 70 245
pin serdes_data[52] OUTPUT SIGNAL at 1215550 1487595 N met2 -70 -245 70 245
pin serdes_data[53] OUTPUT SIGNAL at 1238550 1487595 N met2 -70 -245 70 245
pin serdes_data[54] OUTPUT SIGNAL at 1262010 1487595 N met2 -70 -245 70 245
pin serdes_data[55] OUTPUT SIGNAL at 1285010 1487595 N met2 -70 -245 70 245
pin serdes_data[56] OUTPUT SIGNAL at 1308010 1487595 N met2 -70 -245 70 245
pin serdes_data[57] OUTPUT SIGNAL at 1331010 1487595 N met2 -70 -245 70 245
pin serdes_data[58] OUTPUT SIGNAL at 1354010 1487595 N met2 -70 -245 70 245
pin serdes_data[59] OUTPUT SIGNAL at 1377010 1487595 N met2 -70 -245 70 245
pin serdes_data[5] OUTPUT SIGNAL at 131330 1487595 N met2 -70 -245 70 245
pin serdes_data[60] OUTPUT SIGNAL at 1400010 1487595 N met2 -70 -245 70 245
pin serdes_data[61] OUTPUT SIGNAL at 1423470 1487595 N met2 -70 -245 70 245
pin serdes_data[62] OUTPUT SIGNAL at 1446470 1487595 N met2 -70 -245 70 245
pin serdes_data[63] OUTPUT SIGNAL at 1469470 1487595 N met2 -70 -245 70 245
pin serdes_data[64] OUTPUT SIGNAL at 1492470 1487595 N met2 -70 -245 70 245
pin serdes_data[65] OUTPUT SIGNAL at 1515470 1487595 N met2 -70 -245 70 245
pin serdes_data[66] OUTPUT SIGNAL at 1538470 1487595 N met2 -70 -245 70 245
pin serdes_data[67] OUTPUT SIGNAL at 1561930 1487595 N met2 -70 -245 70 245
pin serdes_data[68] OUTPUT SIGNAL at 1584930 1487595 N met2 -70 -245 70 245
pin serdes_data[69] OUTPUT SIGNAL at 1607930 1487595 N met2 -70 -245 70 245
pin serdes_data[6] OUTPUT SIGNAL at 154330 1487595 N met2 -70 -245 70 245
pin serdes_data[70] OUTPUT SIGNAL at 1630930 1487595 N met2 -70 -245 70 245
pin serdes_data[71] OUTPUT SIGNAL at 1653930 1487595 N met2 -70 -245 70 245
pin serdes_data[72] OUTPUT SIGNAL at 1676930 1487595 N met2 -70 -245 70 245
pin serdes_data[73] OUTPUT SIGNAL at 1699930 1487595 N met2 -70 -245 70 245
pin serdes_data[74] OUTPUT SIGNAL at 1723390 1487595 N met2 -70 -245 70 245
pin serdes_data[75] OUTPUT SIGNAL at 1746390 1487595 N met2 -70 -245 70 245
pin serdes_data[76] OUTPUT SIGNAL at 1769390 1487595 N met2 -70 -245 70 245
pin serdes_data[77] OUTPUT SIGNAL at 1792390 1487595 N met2 -70 -245 70 245
pin serdes_data[78] OUTPUT SIGNAL at 1815390 1487595 N met2 -70 -245 70 245
pin serdes_data[79] OUTPUT SIGNAL at 1838390 1487595 N met2 -70 -245 70 245
pin serdes_data[7] OUTPUT SIGNAL at 177790 1487595 N met2 -70 -245 70 245
pin serdes_data[80] OUTPUT SIGNAL at 1861390 1487595 N met2 -70 -245 70 245
pin serdes_data[81] OUTPUT SIGNAL at 1884850 1487595 N met2 -70 -245 70 245
pin serdes_data[82] OUTPUT SIGNAL at 1907850 1487595 N met2 -70 -245 70 245
pin serdes_data[83] OUTPUT SIGNAL at 1930850 1487595 N met2 -70 -245 70 245
pin serdes_data[84] OUTPUT SIGNAL at 1953850 1487595 N met2 -70 -245 70 245
pin serdes_data[85] OUTPUT SIGNAL at 1976850 1487595 N met2 -70 -245 70 245
pin serdes_data[86] OUTPUT SIGNAL at 1999850 1487595 N met2 -70 -245 70 245
pin serdes_data[87] OUTPUT SIGNAL at 2022850 1487595 N met2 -70 -245 70 245
pin serdes_data[88] OUTPUT SIGNAL at 2046310 1487595 N met2 -70 -245 70 245
pin serdes_data[89] OUTPUT SIGNAL at 2069310 1487595 N met2 -70 -245 70 245
pin serdes_data[8] OUTPUT SIGNAL at 200790 1487595 N met2 -70 -245 70 245
pin serdes_data[90] OUTPUT SIGNAL at 2092310 1487595 N met2 -70 -245 70 245
pin serdes_data[91] OUTPUT SIGNAL at 2115310 1487595 N met2 -70 -245 70 245
pin serdes_data[92] OUTPUT SIGNAL at 2138310 1487595 N met2 -70 -245 70 245
pin serdes_data[93] OUTPUT SIGNAL at 2161310 1487595 N met2 -70 -245 70 245
pin serdes_data[94] OUTPUT SIGNAL at 2184770 1487595 N met2 -70 -245 70 245
pin serdes_data[95] OUTPUT SIGNAL at 2207770 1487595 N met2 -70 -245 70 245
pin serdes_data[96] OUTPUT SIGNAL at 2230770 1487595 N met2 -70 -245 70 245
pin serdes_data[97] OUTPUT SIGNAL at 2253770 1487595 N met2 -70 -245 70 245
pin serdes_data[98] OUTPUT SIGNAL at 2276770 1487595 N met2 -70 -245 70 245
pin serdes_data[99] OUTPUT SIGNAL at 2299770 1487595 N met2 -70 -245 70 245
pin serdes_data[9] OUTPUT SIGNAL at 223790 1487595 N met2 -70 -245 70 245
pin serdes_interp[0] OUTPUT SIGNAL at 1474070 1487595 N met2 -70 -245 70 245
pin serdes_interp[1] OUTPUT SIGNAL at 1476370 1487595 N met2 -70 -245 70 245
pin serdes_interp[2] OUTPUT SIGNAL at 1478670 1487595 N met2 -70 -245 70 245
pin serdes_interp[3] OUTPUT SIGNAL at 1480970 1487595 N met2 -70 -245 70 245
pin serdes_interp[4] OUTPUT SIGNAL at 1483270 1487595 N met2 -70 -245 70 245
pin serdes_interp[5] OUTPUT SIGNAL at 1485570 1487595 N met2 -70 -245 70 245
pin test_mode INPUT SIGNAL at 400 558620 N met3 -400 -150 400 150
