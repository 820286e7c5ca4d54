# Hand-off constraints whose reset exceptions keep their label and lose their reason
/^# Resets$/,/^set_/{
/^# Resets$/!{/^#/d}
}
