# Setup repair after placement

# Repair setup at both corners before detailed placement legalizes the moves.
repair_timing_helper -setup
