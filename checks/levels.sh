# ---------------------------------------------------------------------------
# levels.sh
# Design, database variant and RTL of each level
# ---------------------------------------------------------------------------
# Sourced from the project root. level_settings LEVEL sets level_design
# (the module, its flow folder and constraints), level_variant (the
# results folder of the finished database) and level_rtl. Sign-off and the
# checks keep each level's reports under its own name.
#
# imc_top is release 1.1's top after its timing ECO, on the released RTL.
# imc_top_eco1 is release 1.2, the metal-only ECO on that database, with
# the patched RTL that make eco1-source copies to build/eco1/src.
level_settings() {
    case ${1:-} in
        imc_lane)     level_design=imc_lane level_variant=base level_rtl=rtl ;;
        imc_top)      level_design=imc_top  level_variant=eco  level_rtl=rtl ;;
        imc_top_eco1) level_design=imc_top  level_variant=eco1 level_rtl=build/eco1/src/rtl ;;
        *) return 1 ;;
    esac
}
