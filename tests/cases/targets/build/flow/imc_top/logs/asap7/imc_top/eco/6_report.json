{
	"finish__design__instance__count__class:macro": 3,
	"finish__design__instance__count__class:fill_cell": 2,
	"finish__design__instance__count__class:tap_cell": 2,
	"finish__design__instance__count__class:tie_cell": 1,
	"finish__design__instance__count__class:clock_buffer": 1,
	"finish__design__instance__count__class:timing_repair_buffer": 1,
	"finish__design__instance__count__class:inverter": 2,
	"finish__design__instance__count__class:sequential_cell": 4,
	"finish__design__instance__count__class:multi_input_combinational_cell": 3,
	"finish__design__instance__count": 19,
	"finish__flow__errors__count": 0
}
