read_db build/flow/place.odb
file mkdir build/flow/reports
write_def build/flow/reports/place.def
