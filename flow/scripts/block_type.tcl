# Hardened levels in global routing

# Type the masters of the level's hardened blocks
# The global router blocks every layer over an instance of a BLOCK master, the layers above the
# abstract's obstructions too, so the top had no M7 track over an engine. The masters are typed
# CORE while the global router builds its grid or routes, and BLOCK again before anything places
# cells or writes the database.
proc set_block_type {type} {
    foreach name $::blocks {
        [[ord::get_db] findMaster $name] setType $type
    }
}
