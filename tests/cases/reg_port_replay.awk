# A transfer cut by a core reset is passed to the core again once the core is
# back, in place of its acknowledge, so a write that the core had performed
# before the reset is performed twice.
/^ *CUT: begin/ { cut = 1 }
/^ *ACKED: begin/ { cut = 0 }
cut && /reg_ack <= 1'b1;/ { sub(/reg_ack <= 1'b1;/, "pass <= 1'b1;"); changed++ }
cut && /state <= ACKED;/ { sub(/state <= ACKED;/, "state <= PASSED;"); changed++ }
{ print }
END { if (changed != 2) exit 1 }
