# The slack line of an ECO report, at the corners loaded.
proc slack_line {label} {
  return [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps" $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]
}
