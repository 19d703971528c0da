.. Written by make port-report from the flat timing port figures. Rerun it instead of editing this file.

The figures of this table come from the next release run (``make signoff``, which runs ``make port-report``). The
budgets above have not yet been through a flat run. The last flat timing of both levels ran on the earlier clean
build's layouts under the budgets before the changes below, and its figures are kept in the run record "Flat timing
of the port budgets".
