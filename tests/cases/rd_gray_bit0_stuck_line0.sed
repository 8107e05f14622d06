# ============================================================================
# rd_gray_bit0_stuck_line0.sed
# Line 0 read pointer with Gray bit 0 held at 1
# ============================================================================
s/rd_gray_core\[l\] <= rd_ptr\[l\] ^ (rd_ptr\[l\] >> 1);/rd_gray_core[l] <= (rd_ptr[l] ^ (rd_ptr[l] >> 1)) | 8'(l == 0);/
