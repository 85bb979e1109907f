/* Start-up response of the ratio loop over start-up increments, as run_start of loop_step.py computes it */
#include <inttypes.h>
#include <math.h>
#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define RATIO_MIN 0x3A9FBE76C9LL
#define RATIO_MAX 0x45C28F5C28FLL
#define ONE (1LL << 40)
#define FRAME (1LL << 24)
#define LOCK_TOL 0x100000LL
#define LOCK_FRAMES 16
#define AFTER_LOCK 4096

struct result {
    int64_t lock;
    int64_t recentres;
    int64_t swing;
};

static int64_t clamp_ratio(int64_t value)
{
    return value < RATIO_MIN ? RATIO_MIN : value > RATIO_MAX ? RATIO_MAX : value;
}

static int64_t scaled_error(int64_t error, int shift)
{
    int64_t value = (error * 65536) >> shift;
    if (value > (1LL << 44) - 1)
        value = (1LL << 44) - 1;
    if (value < -(1LL << 44))
        value = -(1LL << 44);
    return value;
}

static struct result run_start(int kp, int ki, int64_t slew, int64_t ratio, int64_t start, int64_t frames)
{
    struct result out = {-1, 0, 0};
    int64_t incr = clamp_ratio(start);
    int64_t integrator = incr;
    int64_t writer = 200 * ONE;
    int64_t reader = writer;
    int64_t end = frames;
    int small_frames = 0;
    int locked = 0;

    for (int64_t frame = 0; frame < end; frame++) {
        reader += incr;
        writer += ratio;

        /* positions move together; keep them well inside 64 bits */
        if (frame % 65536 == 65535) {
            int64_t offset = (writer - 200 * ONE) & ~0xFFFFLL;
            writer -= offset;
            reader -= offset;
        }

        int64_t error = (writer >> 16) - (reader >> 16);
        if (error > (1LL << 31) - 1)
            error = (1LL << 31) - 1;
        if (error < -(1LL << 31))
            error = -(1LL << 31);

        /* filter */
        int64_t candidate = clamp_ratio(integrator + scaled_error(error, ki));
        int64_t difference = integrator + scaled_error(error, kp) - incr;
        int limited = difference > slew || difference < -slew;
        if (difference > slew)
            difference = slew;
        if (difference < -slew)
            difference = -slew;
        incr = clamp_ratio(incr + difference);
        if (!limited)
            integrator = candidate;
        int64_t magnitude = error < 0 ? -error : error;

        /* LOCKING */
        if (!locked) {
            if (error >= 2 * FRAME || error <= -2 * FRAME) {
                out.recentres++;
                reader = writer;
                integrator = incr;
                small_frames = 0;
            } else if (magnitude >= LOCK_TOL) {
                small_frames = 0;
            } else if (++small_frames == LOCK_FRAMES) {
                locked = 1;
                out.lock = frame + 1;
                if (frame + 1 + AFTER_LOCK + 2 * ((1LL << 32) / slew) < end)
                    end = frame + 1 + AFTER_LOCK + 2 * ((1LL << 32) / slew);
            }
            continue;
        }

        /* FILL and PLAY */
        if (magnitude > out.swing)
            out.swing = magnitude;
    }
    return out;
}

/* One setting at one ratio: the worst start-up increments */
struct task {
    int kp;
    int ki;
    int slew_power;
    double ratio_value;
    int64_t ratio;
    int64_t low;
    int64_t high;
    int64_t runs;
    int64_t unlocked;
    double swing_level[64];
    int64_t swing_start;
    int64_t swing_lock;
    double lock_level[64];
    int64_t lock_start;
    int levels;
    int candidates_used[2];
};

static int64_t frames_limit = 1LL << 21;
static int64_t points = 4096;
static int candidates = 16384;
static double margin = 0.01;
static int divisions = 16;
static double span_low = -0.094;
static double span_high = 0.094;

static struct task *tasks;
static int task_count;
static int next_task;
static pthread_mutex_t task_lock = PTHREAD_MUTEX_INITIALIZER;

struct point {
    int64_t start;
    int64_t value;
};

static int by_value(const void *a, const void *b)
{
    const struct point *x = a;
    const struct point *y = b;
    if (x->value != y->value)
        return x->value < y->value ? 1 : -1;
    return x->start < y->start ? -1 : x->start > y->start;
}

struct pool {
    struct point *points;
    int64_t count;
    int64_t size;
};

static void add_point(struct pool *pool, int64_t start, int64_t value)
{
    if (pool->count == pool->size) {
        pool->size = pool->size ? 2 * pool->size : 4096;
        pool->points = realloc(pool->points, pool->size * sizeof *pool->points);
    }
    pool->points[pool->count++] = (struct point){start, value};
}

/* Refine around the best starts. At each level every start within margin
   of the best so far is a candidate, unless a better one lies within half a
   grid step of it, and the window of one step around each is run at a step
   shrunk by divisions. The margin shrinks with the step, since a value
   between two runs differs from theirs by about its slope times the step.
   The levels go on until the step is one unit of the increment. */
static void refine(struct task *task, struct pool *pool, int64_t step, int metric, double *level_values, int64_t *best_start)
{
    int64_t slew = 1LL << task->slew_power;
    int64_t *chosen = malloc((candidates + 1) * sizeof *chosen);
    double level_margin = margin;
    int level = 0;

    for (;;) {
        qsort(pool->points, pool->count, sizeof *pool->points, by_value);
        int64_t top = pool->points[0].value;
        level_values[level++] = metric ? (double)top : (double)top / FRAME;
        *best_start = pool->points[0].start;
        if (step <= 1)
            break;

        /* candidates, kept sorted by start */
        int count = 0;
        for (int64_t i = 0; i < pool->count && count < candidates; i++) {
            int64_t start = pool->points[i].start;
            if ((double)pool->points[i].value < (double)top * (1.0 - level_margin))
                break;
            int low = 0, high = count;
            while (low < high) {
                int middle = (low + high) / 2;
                if (chosen[middle] < start)
                    low = middle + 1;
                else
                    high = middle;
            }
            if ((low > 0 && 2 * (start - chosen[low - 1]) < step) || (low < count && 2 * (chosen[low] - start) < step))
                continue;
            memmove(&chosen[low + 1], &chosen[low], (count - low) * sizeof *chosen);
            chosen[low] = start;
            count++;
        }
        if (count > task->candidates_used[metric])
            task->candidates_used[metric] = count;

        int64_t fine = step / divisions > 0 ? step / divisions : 1;
        for (int c = 0; c < count; c++)
            for (int64_t start = chosen[c] - step; start <= chosen[c] + step; start += fine) {
                if (start < task->low || start > task->high || start == chosen[c])
                    continue;
                struct result r = run_start(task->kp, task->ki, slew, task->ratio, start, frames_limit);
                task->runs++;
                if (r.lock < 0)
                    task->unlocked++;
                add_point(pool, start, metric ? r.lock : r.swing);
            }
        level_margin *= (double)fine / step;
        step = fine;
    }
    task->levels = level;
    free(chosen);
}

static void run_task(struct task *task)
{
    int64_t slew = 1LL << task->slew_power;
    struct pool swing = {0};
    struct pool lock = {0};

    /* global grid */
    for (int64_t i = 0; i < points; i++) {
        int64_t start = task->low + (int64_t)((double)(task->high - task->low) * i / (points - 1));
        struct result r = run_start(task->kp, task->ki, slew, task->ratio, start, frames_limit);
        task->runs++;
        if (r.lock < 0)
            task->unlocked++;
        add_point(&swing, start, r.swing);
        add_point(&lock, start, r.lock);
    }
    int64_t step = (task->high - task->low) / (points - 1) + 1;

    refine(task, &swing, step, 0, task->swing_level, &task->swing_start);
    task->swing_lock = run_start(task->kp, task->ki, slew, task->ratio, task->swing_start, frames_limit).lock;
    refine(task, &lock, step, 1, task->lock_level, &task->lock_start);
    free(swing.points);
    free(lock.points);
}

static void *worker(void *unused)
{
    (void)unused;
    for (;;) {
        pthread_mutex_lock(&task_lock);
        int index = next_task++;
        pthread_mutex_unlock(&task_lock);
        if (index >= task_count)
            return NULL;
        run_task(&tasks[index]);
    }
}

/* a range A-B or a list of values and ranges, as a mask of shifts 0 to 63 */
static int parse_values(const char *text, uint64_t *mask)
{
    *mask = 0;
    while (*text) {
        char *rest;
        long first = strtol(text, &rest, 10);
        long last = *rest == '-' ? strtol(rest + 1, &rest, 10) : first;
        if (rest == text || first < 0 || last > 63 || first > last || (*rest != ',' && *rest != '\0'))
            return 0;
        for (long value = first; value <= last; value++)
            *mask |= 1ULL << value;
        text = *rest == ',' ? rest + 1 : rest;
    }
    return *mask != 0;
}

static double parse_ratio(const char *text)
{
    char *rest;
    double value = strtod(text, &rest);
    if (*rest == '/')
        value /= strtod(rest + 1, &rest);
    return value;
}

/* Cases from stdin, one "KP KI LOOP_SLEW ratio start" a line, for comparison with loop_step.py */
static int check_cases(void)
{
    int kp, ki;
    int64_t slew, ratio, start;
    while (scanf("%d %d %" SCNd64 " %" SCNd64 " %" SCNd64, &kp, &ki, &slew, &ratio, &start) == 5) {
        struct result r = run_start(kp, ki, slew, ratio, start, frames_limit);
        printf("%" PRId64 " %" PRId64 " %" PRId64 "\n", r.lock, r.recentres, r.swing);
    }
    return 0;
}

static void usage(void)
{
    fprintf(stderr, "usage: loop_start_sweep [--kp A-B,C] [--ki A-B,C] [--slew A-B,C] [--ratios R,R/S,...] [--span F | --span LOW,HIGH]\n"
                    "                        [--points N] [--margin F] [--candidates N] [--frames N] [--jobs N] [--outside] [--check]\n");
    exit(2);
}

int main(int argc, char **argv)
{
    uint64_t kp_values = 0x1FCULL, ki_values = 0x1FFFF0ULL, slew_values = 0xFFFC0000ULL;
    int jobs = 1, outside = 0, check = 0;
    const char *ratios = "1,48/44.1,44.1/48,192/44.1,44.1/192";

    for (int i = 1; i < argc; i++) {
        const char *value = i + 1 < argc ? argv[i + 1] : NULL;
        if (!strcmp(argv[i], "--outside")) {
            outside = 1;
            continue;
        }
        if (!strcmp(argv[i], "--check")) {
            check = 1;
            continue;
        }
        if (!value)
            usage();
        i++;
        if (!strcmp(argv[i - 1], "--kp")) {
            if (!parse_values(value, &kp_values))
                usage();
        } else if (!strcmp(argv[i - 1], "--ki")) {
            if (!parse_values(value, &ki_values))
                usage();
        } else if (!strcmp(argv[i - 1], "--slew")) {
            if (!parse_values(value, &slew_values))
                usage();
        } else if (!strcmp(argv[i - 1], "--ratios")) {
            ratios = value;
        } else if (!strcmp(argv[i - 1], "--span")) {
            char *rest;
            span_high = strtod(value, &rest);
            span_low = -span_high;
            if (*rest == ',') {
                span_low = span_high;
                span_high = strtod(rest + 1, &rest);
            }
            if (*rest != '\0' || span_low >= span_high)
                usage();
        } else if (!strcmp(argv[i - 1], "--points")) {
            points = atoll(value);
        } else if (!strcmp(argv[i - 1], "--margin")) {
            margin = atof(value);

        } else if (!strcmp(argv[i - 1], "--candidates")) {
            candidates = atoi(value);
        } else if (!strcmp(argv[i - 1], "--frames")) {
            frames_limit = atoll(value);
        } else if (!strcmp(argv[i - 1], "--jobs")) {
            jobs = atoi(value);
        } else {
            usage();
        }
    }
    if (check)
        return check_cases();
    if (points < 2 || candidates < 1 || jobs < 1)
        usage();

    /* settings by ratio */
    double ratio_values[64];
    int ratio_count = 0;
    char *list = strdup(ratios);
    for (char *item = strtok(list, ","); item && ratio_count < 64; item = strtok(NULL, ","))
        ratio_values[ratio_count++] = parse_ratio(item);
    free(list);
    tasks = calloc((size_t)64 * 64 * 64 * ratio_count, sizeof *tasks);
    for (int kp = 0; kp < 64; kp++)
        for (int ki = 0; ki < 64; ki++)
            for (int power = 0; power < 64; power++) {
                if (!(kp_values >> kp & 1) || !(ki_values >> ki & 1) || !(slew_values >> power & 1))
                    continue;
                if (!outside && !(kp >= 2 && kp <= 8 && ki >= kp + 2 && ki <= 20 && power >= 26 - kp && power <= 31))
                    continue;
                for (int r = 0; r < ratio_count; r++) {
                    struct task *task = &tasks[task_count++];
                    task->kp = kp;
                    task->ki = ki;
                    task->slew_power = power;
                    task->ratio_value = ratio_values[r];
                    task->ratio = llrint(ratio_values[r] * (double)ONE);
                    task->low = llrint(ratio_values[r] * (1.0 + span_low) * (double)ONE);
                    task->high = llrint(ratio_values[r] * (1.0 + span_high) * (double)ONE);
                }
            }
    if (!task_count) {
        fprintf(stderr, "no setting to run\n");
        return 1;
    }

    pthread_t *threads = malloc(jobs * sizeof *threads);
    for (int j = 0; j < jobs; j++)
        pthread_create(&threads[j], NULL, worker, NULL);
    for (int j = 0; j < jobs; j++)
        pthread_join(threads[j], NULL);

    /* one line per setting and ratio, the maximum after each refinement level */
    printf("# %" PRId64 " points from %+.6f to %+.6f of the ratio, up to %d candidates within %g of the best,"
           " grid step / %d per level, %" PRId64 " frames\n",
           points, span_low, span_high, candidates, margin, divisions, frames_limit);
    printf("# KP KI LOOP_SLEW ratio runs unlocked | swing start/ratio lock candidates | swing by level | lock start/ratio candidates | lock by level"
           " | ratio, swing start and lock start in 2^-40\n");
    for (int t = 0; t < task_count; t++) {
        struct task *task = &tasks[t];
        printf("%d %d 2^%d %.6f %" PRId64 " %" PRId64 " | %.5f %.8f %" PRId64 " %d |", task->kp, task->ki, task->slew_power,
               task->ratio_value, task->runs, task->unlocked, task->swing_level[task->levels - 1],
               (double)task->swing_start / task->ratio, task->swing_lock, task->candidates_used[0]);
        for (int l = 0; l < task->levels; l++)
            printf(" %.5f", task->swing_level[l]);
        printf(" | %.0f %.8f %d |", task->lock_level[task->levels - 1], (double)task->lock_start / task->ratio,
               task->candidates_used[1]);
        for (int l = 0; l < task->levels; l++)
            printf(" %.0f", task->lock_level[l]);
        printf(" | %" PRId64 " %" PRId64 " %" PRId64 "\n", task->ratio, task->swing_start, task->lock_start);
    }
    return 0;
}
