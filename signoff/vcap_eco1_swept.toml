# written by scripts/eco1_frozen_except.tcl (make eco1_except) from the released and the ECO 1 final
# databases. The ECO 1 final database has not been built yet (runs/README.rst, run r30), so the list
# is empty and sign-off's rebuilt check will differ until the generated file is committed here.
[frozen]
except = []
reason = "not generated yet: no ECO 1 final database"
