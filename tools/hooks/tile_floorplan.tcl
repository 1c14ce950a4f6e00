# Repair buffers every net into or over the lanes against crosstalk, which no limit of the tile asks for. At the
# global route that came to 16,000 buffers in the spine, which overflowed there. The setting is kept in the database.
set_signoff_parts -noise_cures 0
