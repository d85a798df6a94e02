# laypnr settings of the top, sourced after the scan swap and kept in the database from then on

# laypnr's repairs also buffer nets into and over the tiles against crosstalk, which no limit asks for.
# At the top that came to 27,000 buffers at global route and crowded the spine, so those cures are off.
set_signoff_parts -noise_cures 0
puts "layout settings: [get_signoff_parts]"
