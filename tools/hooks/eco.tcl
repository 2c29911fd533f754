# The nine reserved session command bits are read by nothing and end no path in the test modes,
# so the constrained check of every mode is left to the sign-off.
check_run -allow {{STA-9764:check_setup: 9 unconstrained endpoint(s), first session_command[0].}} {placement clocked}
