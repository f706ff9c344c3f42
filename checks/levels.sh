# ---------------------------------------------------------------------------
# levels.sh
# Design and database variant of each level
# ---------------------------------------------------------------------------
# Sourced from the project root. level_settings LEVEL sets level_design
# (the module, its flow folder and constraints) and level_variant (the
# results folder of the finished database). Sign-off and the checks keep
# each level's reports under its own name. The top is finished by its eco
# stage.
level_settings() {
    case ${1:-} in
        imc_lane) level_design=imc_lane level_variant=base ;;
        imc_top)  level_design=imc_top  level_variant=eco  ;;
        *) return 1 ;;
    esac
}
