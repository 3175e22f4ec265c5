# expect: no workload activity
# the revision's sign-off has not run, so no file is written
