# Metal fix's ECO script, written by flow/metal/eco_script.tcl in the patch search; make metal-patch renews it
# 44 spares for the logic, 12 buffers, 2 pins moved, 56 nets made

set block [ord::get_db_block]

# Gate 0: nand2 on the register side
set inst [$block findInst spare_frameseq_01_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_frameseq_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet net3082]
[$block findNet spare_frameseq_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet {u_frame_seq.line_flags\[4\]}]
[$block findNet _01245_] setDoNotTouch 0
set inst [$block findInst _23942_]
[$inst findITerm A2] disconnect
[odb::dbNet_create $block metal_fix__23942__A2] setSigType SIGNAL
[$inst findITerm A2] connect [$block findNet metal_fix__23942__A2]
set inst [$block findInst spare_frameseq_01_nand2_1]
[$inst findITerm Y] connect [$block findNet metal_fix__23942__A2]

# Gate 1: nand2 on the register side
set inst [$block findInst spare_frameseq_01_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_frameseq_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet net3082]
[$block findNet spare_frameseq_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet {u_frame_seq.line_flags\[5\]}]
[odb::dbNet_create $block metal_fix_move1_0] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_move1_0]

# Gate 2: inv on the register side
set inst [$block findInst spare_frameseq_01_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_frameseq_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_move1_0]
[$block findNet _01254_] setDoNotTouch 0
set inst [$block findInst _23956_]
[$inst findITerm A2] disconnect
[odb::dbNet_create $block metal_fix__23956__A2] setSigType SIGNAL
[$inst findITerm A2] connect [$block findNet metal_fix__23956__A2]
set inst [$block findInst spare_frameseq_01_inv_0]
[$inst findITerm Y] connect [$block findNet metal_fix__23956__A2]

# Gate 3: inv on the register side
set inst [$block findInst spare_regbank_02_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12327_]
[odb::dbNet_create $block metal_fix_35] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_35]

# Gate 4: inv on the source side
set inst [$block findInst spare_overlay_03_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22942_]
[odb::dbNet_create $block metal_fix_36] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_36]

# Gate 5: inv on the source side
set inst [$block findInst spare_overlay_03_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22670_]
[odb::dbNet_create $block metal_fix_37] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_37]

# Gate 6: inv on the source side
set inst [$block findInst spare_regbank_04_inv_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _08270_]
[odb::dbNet_create $block metal_fix_38] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_38]

# Gate 7: inv on the register side
set inst [$block findInst spare_regbank_01_inv_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12357_]
[odb::dbNet_create $block metal_fix_39] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_39]

# Gate 8: inv on the source side
set inst [$block findInst spare_overlay_02_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22785_]
[odb::dbNet_create $block metal_fix_40] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_40]

# Gate 9: inv on the register side
set inst [$block findInst spare_regbank_01_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12419_]
[odb::dbNet_create $block metal_fix_41] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_41]

# Gate 10: inv on the source side
set inst [$block findInst spare_overlay_03_inv_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00741_]
[odb::dbNet_create $block metal_fix_42] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_42]

# Gate 11: inv on the source side
set inst [$block findInst spare_regbank_06_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12149_]
[odb::dbNet_create $block metal_fix_43] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_43]

# Gate 12: nand2 on the source side
set inst [$block findInst spare_regbank_04_nand2_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00923_]
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_38]
[odb::dbNet_create $block metal_fix_44] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_44]

# Gate 13: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22777_]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_40]
[odb::dbNet_create $block metal_fix_45] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_45]

# Gate 14: nor2 on the source side
set inst [$block findInst spare_overlay_02_nor2_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12149_]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22794_]
[odb::dbNet_create $block metal_fix_46] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_46]

# Gate 15: inv on the source side
set inst [$block findInst spare_overlay_03_inv_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_46]
[odb::dbNet_create $block metal_fix_47] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_47]

# Gate 16: nor2 on the source side
set inst [$block findInst spare_overlay_02_nor2_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_45]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_47]
[odb::dbNet_create $block metal_fix_48] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_48]

# Gate 17: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_8]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22775_]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _14444_]
[odb::dbNet_create $block metal_fix_49] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_49]

# Gate 18: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_9]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22803_]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22810_]
[odb::dbNet_create $block metal_fix_50] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_50]

# Gate 19: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_49]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_50]
[odb::dbNet_create $block metal_fix_51] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_51]

# Gate 20: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_8]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_48]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_51]
[odb::dbNet_create $block metal_fix_52] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_52]

# Gate 21: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_44]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_52]
[odb::dbNet_create $block metal_fix_53] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_53]

# Gate 22: nand2 on the register side
set inst [$block findInst spare_frameseq_04_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_frameseq_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11915_]
[$block findNet spare_frameseq_04_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_53]
[odb::dbNet_create $block metal_fix_54] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_54]

# Gate 23: nand2 on the register side
set inst [$block findInst spare_regbank_02_nand2_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_35]
[$block findNet spare_regbank_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_54]
[$block findNet _12327_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[4\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_4___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_4___DFFE_PP0P_]
set inst [$block findInst spare_regbank_02_nand2_2]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_4___DFFE_PP0P_]

# Gate 24: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22933_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_37]
[odb::dbNet_create $block metal_fix_55] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_55]

# Gate 25: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22959_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_55]
[odb::dbNet_create $block metal_fix_56] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_56]

# Gate 26: nand2 on the source side
set inst [$block findInst spare_regbank_03_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11915_]
[$block findNet spare_regbank_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_43]
[odb::dbNet_create $block metal_fix_57] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_57]

# Gate 27: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_6]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22951_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22923_]
[odb::dbNet_create $block metal_fix_58] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_58]

# Gate 28: nor2 on the source side
set inst [$block findInst spare_regbank_06_nor2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_57]
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_58]
[odb::dbNet_create $block metal_fix_59] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_59]

# Gate 29: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_36]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22925_]
[odb::dbNet_create $block metal_fix_60] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_60]

# Gate 30: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_56]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_60]
[odb::dbNet_create $block metal_fix_61] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_61]

# Gate 31: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_59]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_61]
[odb::dbNet_create $block metal_fix_62] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_62]

# Gate 32: nand2 on the register side
set inst [$block findInst spare_regbank_01_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_39]
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_62]
[$block findNet _12357_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[5\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_5___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_5___DFFE_PP0P_]
set inst [$block findInst spare_regbank_01_nand2_1]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_5___DFFE_PP0P_]

# Gate 33: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00770_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _00749_]
[odb::dbNet_create $block metal_fix_63] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_63]

# Gate 34: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00759_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_42]
[odb::dbNet_create $block metal_fix_64] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_64]

# Gate 35: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_7]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_63]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_64]
[odb::dbNet_create $block metal_fix_65] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_65]

# Gate 36: nor2 on the source side
set inst [$block findInst spare_overlay_01_nor2_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_57]
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_65]
[odb::dbNet_create $block metal_fix_66] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_66]

# Gate 37: nor2 on the register side
set inst [$block findInst spare_regbank_01_nor2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12389_]
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_66]
[odb::dbNet_create $block metal_fix_67] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_67]

# Gate 38: inv on the register side
set inst [$block findInst spare_regbank_01_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_67]
[$block findNet _12389_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[6\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_6___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_6___DFFE_PP0P_]
set inst [$block findInst spare_regbank_01_inv_2]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_6___DFFE_PP0P_]

# Gate 39: nor2 on the source side
set inst [$block findInst spare_regbank_04_nor2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12149_]
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet net2130]
[odb::dbNet_create $block metal_fix_68] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_68]

# Gate 40: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet net2417]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_68]
[odb::dbNet_create $block metal_fix_69] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_69]

# Gate 41: inv on the source side
set inst [$block findInst spare_overlay_01_inv_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_69]
[odb::dbNet_create $block metal_fix_70] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_70]

# Gate 42: nand2 on the source side
set inst [$block findInst spare_regbank_03_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11915_]
[$block findNet spare_regbank_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_70]
[odb::dbNet_create $block metal_fix_71] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_71]

# Gate 43: nand2 on the register side
set inst [$block findInst spare_regbank_01_nand2_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_41]
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_71]
[$block findNet _12419_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[7\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_7___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_7___DFFE_PP0P_]
set inst [$block findInst spare_regbank_01_nand2_2]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_7___DFFE_PP0P_]

# Buffer on u_frame_seq.line_flags\[4\] (tap)
set inst [$block findInst spare_marker_03_buf8_1]
$inst setDoNotTouch 0
[$block findNet spare_marker_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet {u_frame_seq.line_flags\[4\]}]
[odb::dbNet_create $block metal_fix_drive_0] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_0]
set inst [$block findInst spare_frameseq_01_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_0]

# Buffer on u_frame_seq.line_flags\[5\] (tap)
set inst [$block findInst spare_marker_03_buf8_0]
$inst setDoNotTouch 0
[$block findNet spare_marker_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet {u_frame_seq.line_flags\[5\]}]
[odb::dbNet_create $block metal_fix_drive_1] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_1]
set inst [$block findInst spare_frameseq_01_nand2_0]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_1]

# Buffer on _12149_ (tap)
set inst [$block findInst spare_regbank_04_buf_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12149_]
[odb::dbNet_create $block metal_fix_drive_2] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_2]
set inst [$block findInst spare_regbank_06_inv_2]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_2]
set inst [$block findInst spare_overlay_02_nor2_2]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_2]
set inst [$block findInst spare_regbank_04_nor2_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_2]

# Buffer on _11915_ (tap)
set inst [$block findInst spare_frameseq_04_buf_1]
$inst setDoNotTouch 0
[$block findNet spare_frameseq_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11915_]
[odb::dbNet_create $block metal_fix_drive_3] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_3]
set inst [$block findInst spare_frameseq_04_nand2_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_3]
set inst [$block findInst spare_regbank_03_nand2_0]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_3]
set inst [$block findInst spare_regbank_03_nand2_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_3]

# Buffer on net2130 (tap)
set inst [$block findInst spare_overlay_02_buf_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet net2130]
[odb::dbNet_create $block metal_fix_drive_4] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_4]
set inst [$block findInst spare_regbank_04_nor2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_4]

# Buffer on metal_fix_53 (crossing)
set inst [$block findInst spare_overlay_03_buf_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_53]
[odb::dbNet_create $block metal_fix_drive_5] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_5]
set inst [$block findInst spare_frameseq_04_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_5]

# Buffer on metal_fix_59 (relay)
set inst [$block findInst spare_overlay_01_buf_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_59]
[odb::dbNet_create $block metal_fix_drive_6] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_6]
set inst [$block findInst spare_overlay_02_nand2_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_6]

# Buffer on metal_fix_61 (relay)
set inst [$block findInst spare_overlay_03_buf_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_61]
[odb::dbNet_create $block metal_fix_drive_7] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_7]
set inst [$block findInst spare_overlay_02_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_7]

# Buffer on metal_fix_62 (crossing)
set inst [$block findInst spare_overlay_02_buf_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_62]
[odb::dbNet_create $block metal_fix_drive_8] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_8]
set inst [$block findInst spare_regbank_01_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_8]

# Buffer on metal_fix_66 (crossing)
set inst [$block findInst spare_overlay_01_buf_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_66]
[odb::dbNet_create $block metal_fix_drive_9] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_9]
set inst [$block findInst spare_regbank_01_nor2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_9]

# Buffer on metal_fix_68 (relay)
set inst [$block findInst spare_overlay_02_buf_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_68]
[odb::dbNet_create $block metal_fix_drive_10] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_10]
set inst [$block findInst spare_overlay_02_nand2_3]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_10]

# Buffer on metal_fix_71 (crossing)
set inst [$block findInst spare_regbank_03_buf_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_71]
[odb::dbNet_create $block metal_fix_drive_11] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_11]
set inst [$block findInst spare_regbank_01_nand2_2]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_11]
