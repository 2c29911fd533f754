check_run {}
