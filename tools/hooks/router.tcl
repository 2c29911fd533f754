# The technology LEF's preferred enclosures, density and current density rules have no step in
# the router (DRT-9890); the DRC deck checks density and enclosure, and current is read from the
# sign-off's supply report.
check_run -allow {DRT-9890}
