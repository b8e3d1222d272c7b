set cell [odb::dbInst_create $block [patch_master INVx1_ASAP7_75t_R] late_case_cell_1]
set cell [odb::dbInst_create $block [patch_master INVx1_ASAP7_75t_R] late_case_cell_2]
set pin [[patch_inst {_00101_}] findITerm {A}]
