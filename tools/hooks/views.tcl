# A timing view leaves out the exceptions that name -through or -to pins, which makes it tighter
# than the block (LPN-0006), never looser.
check_run -allow {LPN-0006} {}
