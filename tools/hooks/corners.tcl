check_run -allow {STA-9719 STA-3451 STA-1556}
