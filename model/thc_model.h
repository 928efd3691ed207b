#ifndef THC_MODEL_H
#define THC_MODEL_H

#include <stdint.h>

enum {
    THC_BRANCHES = 4,
    THC_TAPS = 8,
    THC_CAPTURE = 256,
    THC_HISTORY = 1024,
    THC_UPPER = 28,
    THC_MAX_STEPS = 8,
    THC_MAX_REPLAY = 4,
    THC_MAX_WAITING = 4
};

enum {
    THC_ID = 0x000,
    THC_CTRL = 0x004,
    THC_DELAY = 0x008,
    THC_NCO_FCW = 0x00c,
    THC_NCO_GAIN = 0x010,
    THC_STEER_MIN = 0x014,
    THC_STEER_RATIO = 0x018,
    THC_STATUS = 0x01c,
    THC_UPDATE = 0x020,
    THC_TAP = 0x100
};

enum {
    THC_CTRL_BYPASS = 1u << 0,
    THC_CTRL_ADAPT = 1u << 1,
    THC_CTRL_DELAY_STEER = 1u << 2,
    THC_CTRL_NCO_STEER = 1u << 3,
    THC_CTRL_ORDER = 1u << 4,
    THC_CTRL_CLEAR = 1u << 31,
    THC_STATUS_RANGE = 1u << 0,
    THC_STATUS_STEPPED = 1u << 1
};

#define THC_ID_VALUE 0x54484301u
#define THC_CTRL_RESET 0x00000401u

typedef struct {
    int64_t re;
    int64_t im;
} thc_complex;

typedef struct {
    int lanes;
    int replay_solves;
    int unscaled_first;
} thc_params;

typedef struct {
    thc_complex x[12];
    thc_complex a[8];
    thc_complex y[24];
    uint32_t phase;
} thc_reference_path;

typedef struct {
    int position;
    int sign;
    int exponent;
} thc_step;

typedef struct {
    int count[THC_BRANCHES];
    thc_step step[THC_BRANCHES][THC_MAX_STEPS];
} thc_solve_log;

typedef struct {
    int64_t diagonal[THC_TAPS];
    thc_complex upper[THC_UPPER];
    thc_complex cross[THC_BRANCHES][THC_TAPS];
} thc_correlation_set;

typedef struct {
    int set;
    int64_t boundary;
} thc_waiting_solve;

typedef struct {
    int valid;
    int64_t boundary;
    thc_complex taps[THC_BRANCHES][THC_TAPS];
    int delay_step;
    int range;
    uint32_t fcw;
} thc_solve_result;

typedef struct {
    thc_params params;
    int rounds;
    int passes;

    uint32_t ctrl_staged;
    uint32_t gain_staged;
    uint32_t steer_min_staged;
    uint32_t steer_ratio_staged;
    uint32_t delay_staged;
    uint32_t fcw_staged;
    int delay_written;
    int fcw_written;
    int clear_requested;
    int reference_changed;

    int bypass;
    int adapt;
    int delay_steer;
    int nco_steer;
    int order;
    int lambda_m;
    uint32_t nco_gain;
    uint32_t steer_min;
    uint32_t steer_ratio;
    int delay;
    uint32_t fcw;
    uint32_t status;
    uint32_t update_count;
    uint32_t update_sample;
    int64_t first_update_sample;
    int64_t first_good;
    thc_complex taps[THC_BRANCHES][THC_TAPS];

    thc_reference_path reference;
    int64_t tx_count;
    thc_complex history[THC_HISTORY];
    int64_t history_index[THC_HISTORY];
    long long history_cycle[THC_HISTORY];

    thc_complex line[THC_TAPS];
    int line_valid[THC_TAPS];
    int line_action;

    int64_t rx_count;
    int apply_pending;
    long long apply_cycle;

    int recording;
    int64_t recording_capture;
    int record_buffer;
    int64_t lanes_last;
    thc_complex capture_u[2][THC_CAPTURE];
    thc_complex capture_e[2][THC_BRANCHES][THC_CAPTURE];

    thc_correlation_set set[2];
    int store_valid;
    int last_set;
    thc_waiting_solve waiting[THC_MAX_WAITING];
    int waiting_count;
    thc_solve_result result;
    thc_solve_log log[THC_MAX_REPLAY];
    int log_count;

    int64_t bypass_sample;
    int64_t bypass_window_end;

    int errors;
    char error_text[256];
} thc_model;

thc_params thc_default_params(int lanes);
void thc_init(thc_model *model, thc_params params);
void thc_reset(thc_model *model);

void thc_reference_reset(thc_reference_path *path);
void thc_reference_step(thc_reference_path *path, thc_complex x, int order, uint32_t fcw, thc_complex r[2]);

void thc_transmit(thc_model *model, long long cycle, thc_complex x);
void thc_receive(thc_model *model, long long cycle, const thc_complex in[THC_BRANCHES], thc_complex out[THC_BRANCHES]);
int thc_write(thc_model *model, unsigned address, unsigned size, uint32_t data);
int thc_read(thc_model *model, unsigned address, unsigned size, uint32_t *data);

#endif
