# REPAIR SETTINGS
# Setup repair gives slack beyond its target back for area. The setting is kept in the database for later stages.
set_opt_config -spend_slack 1

