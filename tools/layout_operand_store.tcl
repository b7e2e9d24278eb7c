# router settings of the top level, set before its floorplan and kept in the database for every later step
# Repairs leave alone the nets into and over the partitions where no limit asks for a change. The router's cures
# of crosstalk on them put about 30,000 buffers into the arm at global route, which cost 340 ps on the request
# paths and 2,600 tracks of overflow, and sign-off has no crosstalk limit.
set_signoff_parts -noise_cures 0
