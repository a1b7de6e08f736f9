# Metal fix's ECO script, written by flow/metal/eco_script.tcl in the patch search; make metal-patch renews it
# 55 spares for the logic, 13 buffers, 4 pins moved, 68 nets made

set block [ord::get_db_block]

# Gate 0: nand2 on the register side
set inst [$block findInst spare_regbank_06_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _13147_]
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet u_reg_bank.run_q]
[odb::dbNet_create $block metal_fix_pointer_load_n] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_pointer_load_n]

# Gate 1: inv on the register side
set inst [$block findInst spare_regbank_06_inv_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_pointer_load_n]
[$block findNet _13147_] setDoNotTouch 0
set inst [$block findInst _35171_]
[$inst findITerm B1] disconnect
[odb::dbNet_create $block metal_fix__35171__B1] setSigType SIGNAL
[$inst findITerm B1] connect [$block findNet metal_fix__35171__B1]
set inst [$block findInst spare_regbank_06_inv_1]
[$inst findITerm Y] connect [$block findNet metal_fix__35171__B1]

# Gate 2: inv on the register side
set inst [$block findInst spare_regbank_06_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_pointer_load_n]
[$block findNet _13147_] setDoNotTouch 0
set inst [$block findInst _35176_]
[$inst findITerm A] disconnect
[odb::dbNet_create $block metal_fix__35176__A] setSigType SIGNAL
[$inst findITerm A] connect [$block findNet metal_fix__35176__A]
set inst [$block findInst spare_regbank_06_inv_2]
[$inst findITerm Y] connect [$block findNet metal_fix__35176__A]

# Gate 3: nand2 on the register side
set inst [$block findInst spare_regbank_06_nand2_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet net3065]
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet {u_frame_seq.line_flags\[4\]}]
[$block findNet _01245_] setDoNotTouch 0
set inst [$block findInst _23942_]
[$inst findITerm A2] disconnect
[odb::dbNet_create $block metal_fix__23942__A2] setSigType SIGNAL
[$inst findITerm A2] connect [$block findNet metal_fix__23942__A2]
set inst [$block findInst spare_regbank_06_nand2_2]
[$inst findITerm Y] connect [$block findNet metal_fix__23942__A2]

# Gate 4: nand2 on the register side
set inst [$block findInst spare_regbank_06_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet net3065]
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet {u_frame_seq.line_flags\[5\]}]
[odb::dbNet_create $block metal_fix_move1_0] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_move1_0]

# Gate 5: inv on the register side
set inst [$block findInst spare_regbank_06_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_06_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_move1_0]
[$block findNet _01254_] setDoNotTouch 0
set inst [$block findInst _23956_]
[$inst findITerm A2] disconnect
[odb::dbNet_create $block metal_fix__23956__A2] setSigType SIGNAL
[$inst findITerm A2] connect [$block findNet metal_fix__23956__A2]
set inst [$block findInst spare_regbank_06_inv_0]
[$inst findITerm Y] connect [$block findNet metal_fix__23956__A2]

# Gate 6: inv on the source side
set inst [$block findInst spare_overlay_03_inv_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22942_]
[odb::dbNet_create $block metal_fix_41] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_41]

# Gate 7: inv on the register side
set inst [$block findInst spare_marker_01_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_marker_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12327_]
[odb::dbNet_create $block metal_fix_42] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_42]

# Gate 8: inv on the source side
set inst [$block findInst spare_overlay_03_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22923_]
[odb::dbNet_create $block metal_fix_43] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_43]

# Gate 9: inv on the source side
set inst [$block findInst spare_overlay_03_inv_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22671_]
[odb::dbNet_create $block metal_fix_44] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_44]

# Gate 10: inv on the register side
set inst [$block findInst spare_regbank_01_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12357_]
[odb::dbNet_create $block metal_fix_45] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_45]

# Gate 11: inv on the source side
set inst [$block findInst spare_regbank_04_inv_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12149_]
[odb::dbNet_create $block metal_fix_46] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_46]

# Gate 12: inv on the register side
set inst [$block findInst spare_regbank_01_inv_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12389_]
[odb::dbNet_create $block metal_fix_47] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_47]

# Gate 13: inv on the source side
set inst [$block findInst spare_overlay_03_inv_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00749_]
[odb::dbNet_create $block metal_fix_48] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_48]

# Gate 14: inv on the source side
set inst [$block findInst spare_overlay_03_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22785_]
[odb::dbNet_create $block metal_fix_49] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_49]

# Gate 15: inv on the source side
set inst [$block findInst spare_regbank_04_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00923_]
[odb::dbNet_create $block metal_fix_50] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_50]

# Gate 16: inv on the source side
set inst [$block findInst spare_regbank_04_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00925_]
[odb::dbNet_create $block metal_fix_51] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_51]

# Gate 17: inv on the register side
set inst [$block findInst spare_regbank_09_inv_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_09_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11299_]
[odb::dbNet_create $block metal_fix_52] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_52]

# Gate 18: inv on the source side
set inst [$block findInst spare_overlay_02_inv_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _14509_]
[odb::dbNet_create $block metal_fix_53] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_53]

# Gate 19: nor2 on the source side
set inst [$block findInst spare_regbank_04_nor2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_50]
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _08156_]
[odb::dbNet_create $block metal_fix_54] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_54]

# Gate 20: nand2 on the source side
set inst [$block findInst spare_regbank_04_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_51]
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_54]
[odb::dbNet_create $block metal_fix_55] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_55]

# Gate 21: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_9]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_49]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _14444_]
[odb::dbNet_create $block metal_fix_56] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_56]

# Gate 22: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_6]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22803_]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22810_]
[odb::dbNet_create $block metal_fix_57] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_57]

# Gate 23: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_56]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_57]
[odb::dbNet_create $block metal_fix_58] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_58]

# Gate 24: nor2 on the source side
set inst [$block findInst spare_overlay_02_nor2_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12149_]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22794_]
[odb::dbNet_create $block metal_fix_59] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_59]

# Gate 25: inv on the source side
set inst [$block findInst spare_overlay_02_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_59]
[odb::dbNet_create $block metal_fix_60] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_60]

# Gate 26: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22777_]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22775_]
[odb::dbNet_create $block metal_fix_61] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_61]

# Gate 27: nor2 on the source side
set inst [$block findInst spare_overlay_02_nor2_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_60]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_61]
[odb::dbNet_create $block metal_fix_62] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_62]

# Gate 28: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_7]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_58]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_62]
[odb::dbNet_create $block metal_fix_63] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_63]

# Gate 29: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_55]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_63]
[odb::dbNet_create $block metal_fix_64] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_64]

# Gate 30: nand2 on the register side
set inst [$block findInst spare_frameseq_03_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_frameseq_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11915_]
[$block findNet spare_frameseq_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_64]
[odb::dbNet_create $block metal_fix_65] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_65]

# Gate 31: nand2 on the register side
set inst [$block findInst spare_marker_01_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_marker_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_42]
[$block findNet spare_marker_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_65]
[$block findNet _12327_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[4\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_4___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_4___DFFE_PP0P_]
set inst [$block findInst spare_marker_01_nand2_0]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_4___DFFE_PP0P_]

# Gate 32: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_43]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22933_]
[odb::dbNet_create $block metal_fix_66] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_66]

# Gate 33: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_44]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_66]
[odb::dbNet_create $block metal_fix_67] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_67]

# Gate 34: nand2 on the source side
set inst [$block findInst spare_regbank_03_nand2_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11915_]
[$block findNet spare_regbank_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_46]
[odb::dbNet_create $block metal_fix_68] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_68]

# Gate 35: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22951_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_41]
[odb::dbNet_create $block metal_fix_69] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_69]

# Gate 36: nor2 on the source side
set inst [$block findInst spare_regbank_04_nor2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_68]
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_69]
[odb::dbNet_create $block metal_fix_70] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_70]

# Gate 37: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _22959_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _22925_]
[odb::dbNet_create $block metal_fix_71] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_71]

# Gate 38: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_67]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_71]
[odb::dbNet_create $block metal_fix_72] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_72]

# Gate 39: nand2 on the source side
set inst [$block findInst spare_regbank_04_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_70]
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_72]
[odb::dbNet_create $block metal_fix_73] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_73]

# Gate 40: nand2 on the register side
set inst [$block findInst spare_regbank_01_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_45]
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_73]
[$block findNet _12357_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[5\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_5___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_5___DFFE_PP0P_]
set inst [$block findInst spare_regbank_01_nand2_1]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_5___DFFE_PP0P_]

# Gate 41: nand2 on the source side
set inst [$block findInst spare_overlay_03_nand2_6]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_48]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _00741_]
[odb::dbNet_create $block metal_fix_74] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_74]

# Gate 42: nor2 on the source side
set inst [$block findInst spare_overlay_03_nor2_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00759_]
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _00770_]
[odb::dbNet_create $block metal_fix_75] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_75]

# Gate 43: nor2 on the source side
set inst [$block findInst spare_overlay_02_nor2_5]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_68]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_74]
[odb::dbNet_create $block metal_fix_76] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_76]

# Gate 44: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_1]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_75]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_76]
[odb::dbNet_create $block metal_fix_77] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_77]

# Gate 45: nand2 on the register side
set inst [$block findInst spare_regbank_01_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_47]
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_77]
[$block findNet _12389_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[6\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_6___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_6___DFFE_PP0P_]
set inst [$block findInst spare_regbank_01_nand2_0]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_6___DFFE_PP0P_]

# Gate 46: nor2 on the register side
set inst [$block findInst spare_regbank_10_nor2_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_10_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet {u_cfg_port.state_q\[2\]}]
[$block findNet spare_regbank_10_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_52]
[odb::dbNet_create $block metal_fix_78] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_78]

# Gate 47: nand2 on the register side
set inst [$block findInst spare_regbank_09_nand2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_09_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _11425_]
[$block findNet spare_regbank_09_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet _00563_]
[odb::dbNet_create $block metal_fix_79] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_79]

# Gate 48: inv on the register side
set inst [$block findInst spare_regbank_10_inv_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_10_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_79]
[odb::dbNet_create $block metal_fix_80] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_80]

# Gate 49: nor2 on the register side
set inst [$block findInst spare_regbank_09_nor2_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_09_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet u_cfg_port.aborted_q]
[$block findNet spare_regbank_09_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_80]
[odb::dbNet_create $block metal_fix_81] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_81]

# Gate 50: nor2 on the register side
set inst [$block findInst spare_regbank_09_nor2_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_09_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_78]
[$block findNet spare_regbank_09_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_81]
[$block findNet _23064_] setDoNotTouch 0
set inst [$block findInst {u_cfg_port.aborted_q$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_cfg_port_aborted_q__DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_cfg_port_aborted_q__DFFE_PP0P_]
set inst [$block findInst spare_regbank_09_nor2_0]
[$inst findITerm Y] connect [$block findNet metal_fix_u_cfg_port_aborted_q__DFFE_PP0P_]

# Gate 51: nand2 on the source side
set inst [$block findInst spare_overlay_02_nand2_9]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_53]
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet net2400]
[odb::dbNet_create $block metal_fix_82] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_82]

# Gate 52: nor2 on the source side
set inst [$block findInst spare_overlay_01_nor2_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_68]
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_82]
[odb::dbNet_create $block metal_fix_83] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_83]

# Gate 53: nor2 on the register side
set inst [$block findInst spare_regbank_01_nor2_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12419_]
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_83]
[odb::dbNet_create $block metal_fix_84] setSigType SIGNAL
[$inst findITerm Y] connect [$block findNet metal_fix_84]

# Gate 54: inv on the register side
set inst [$block findInst spare_regbank_01_inv_2]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_84]
[$block findNet _12419_] setDoNotTouch 0
set inst [$block findInst {u_reg_bank.rsp_data_q\[7\]$_DFFE_PP0P_}]
[$inst findITerm D] disconnect
[odb::dbNet_create $block metal_fix_u_reg_bank_rsp_data_q_7___DFFE_PP0P_] setSigType SIGNAL
[$inst findITerm D] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_7___DFFE_PP0P_]
set inst [$block findInst spare_regbank_01_inv_2]
[$inst findITerm Y] connect [$block findNet metal_fix_u_reg_bank_rsp_data_q_7___DFFE_PP0P_]

# Buffer on u_reg_bank.run_q (tap)
set inst [$block findInst spare_regbank_04_buf_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet u_reg_bank.run_q]
[odb::dbNet_create $block metal_fix_drive_0] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_0]
set inst [$block findInst spare_regbank_06_nand2_0]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_0]

# Buffer on u_frame_seq.line_flags\[4\] (tap)
set inst [$block findInst spare_marker_03_buf8_1]
$inst setDoNotTouch 0
[$block findNet spare_marker_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet {u_frame_seq.line_flags\[4\]}]
[odb::dbNet_create $block metal_fix_drive_1] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_1]
set inst [$block findInst spare_regbank_06_nand2_2]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_1]

# Buffer on u_frame_seq.line_flags\[5\] (tap)
set inst [$block findInst spare_marker_03_buf8_0]
$inst setDoNotTouch 0
[$block findNet spare_marker_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet {u_frame_seq.line_flags\[5\]}]
[odb::dbNet_create $block metal_fix_drive_2] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_2]
set inst [$block findInst spare_regbank_06_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_2]

# Buffer on _12357_ (tap)
set inst [$block findInst spare_regbank_01_buf_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12357_]
[odb::dbNet_create $block metal_fix_drive_3] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_3]
set inst [$block findInst spare_regbank_01_inv_0]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_3]

# Buffer on _12149_ (tap)
set inst [$block findInst spare_regbank_04_buf_0]
$inst setDoNotTouch 0
[$block findNet spare_regbank_04_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12149_]
[odb::dbNet_create $block metal_fix_drive_4] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_4]
set inst [$block findInst spare_regbank_04_inv_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_4]
set inst [$block findInst spare_overlay_02_nor2_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_4]

# Buffer on _12389_ (tap)
set inst [$block findInst spare_regbank_01_buf_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _12389_]
[odb::dbNet_create $block metal_fix_drive_5] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_5]
set inst [$block findInst spare_regbank_01_inv_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_5]

# Buffer on _00563_ (tap)
set inst [$block findInst spare_regbank_11_buf_1]
$inst setDoNotTouch 0
[$block findNet spare_regbank_11_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet _00563_]
[odb::dbNet_create $block metal_fix_drive_6] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_6]
set inst [$block findInst spare_regbank_09_nand2_0]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_6]

# Buffer on metal_fix_64 (crossing)
set inst [$block findInst spare_overlay_03_buf_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_64]
[odb::dbNet_create $block metal_fix_drive_7] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_7]
set inst [$block findInst spare_frameseq_03_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_7]

# Buffer on metal_fix_68 (relay)
set inst [$block findInst spare_overlay_01_buf_0]
$inst setDoNotTouch 0
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_68]
[odb::dbNet_create $block metal_fix_drive_8] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_8]
set inst [$block findInst spare_regbank_04_nor2_1]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_8]
set inst [$block findInst spare_overlay_02_nor2_5]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_8]
set inst [$block findInst spare_overlay_01_nor2_0]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_drive_8]

# Buffer on metal_fix_72 (relay)
set inst [$block findInst spare_overlay_03_buf_4]
$inst setDoNotTouch 0
[$block findNet spare_overlay_03_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_72]
[odb::dbNet_create $block metal_fix_drive_9] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_9]
set inst [$block findInst spare_regbank_04_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_9]

# Buffer on metal_fix_73 (crossing)
set inst [$block findInst spare_overlay_02_buf_3]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_73]
[odb::dbNet_create $block metal_fix_drive_10] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_10]
set inst [$block findInst spare_regbank_01_nand2_1]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_10]

# Buffer on metal_fix_77 (crossing)
set inst [$block findInst spare_overlay_02_buf_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_02_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_77]
[odb::dbNet_create $block metal_fix_drive_11] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_11]
set inst [$block findInst spare_regbank_01_nand2_0]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_11]

# Buffer on metal_fix_83 (crossing)
set inst [$block findInst spare_overlay_01_buf_2]
$inst setDoNotTouch 0
[$block findNet spare_overlay_01_low] setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [$block findNet metal_fix_83]
[odb::dbNet_create $block metal_fix_drive_12] setSigType SIGNAL
[$inst findITerm X] connect [$block findNet metal_fix_drive_12]
set inst [$block findInst spare_regbank_01_nor2_2]
[$inst findITerm B] disconnect
[$inst findITerm B] connect [$block findNet metal_fix_drive_12]
