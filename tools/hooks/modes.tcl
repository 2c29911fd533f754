check_run {timed clocked}
