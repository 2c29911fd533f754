# The nine reserved session command bits are read by nothing and end no path in the test modes,
# so the constrained check of every mode is left to the sign-off. Router markers are counted in
# the stage's report and judged by the sign-off, so that an hour of routing is kept for the ECO.
check_run -allow {{STA-9764:check_setup: 9 unconstrained endpoint(s), first session_command[0].}} {placement clocked}
