# the database is kept before the flow's own checks, so that a net left unrouted by the capped iterations can be
# inspected and repaired rather than lost with the stage
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
