# The all-armed workload read from the full-load run's activity, so its ratio is 100%
set workload_runs {full workload armed workload one_pin one_pin}
