// ==============================================================================
// main.cpp    Event-ID aligner testbench with sixteen buffer models
// ==============================================================================

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vevent_aligner.h"
#include "verilated.h"

namespace {

constexpr unsigned kLinks  = 16;
constexpr unsigned kPlanes = 4;
constexpr int64_t  kNever  = INT64_MIN / 4;
constexpr uint64_t kOpen   = UINT64_MAX;

// Front-end and buffer timing in clk_core cycles
constexpr double   kCyclesPerChar   = 2.5;
constexpr unsigned kCommaCycles     = 3;
constexpr unsigned kCalibrationLead = 32;
constexpr unsigned kUsableSlack     = 8;
constexpr unsigned kRiseSlack       = 2;
constexpr uint32_t kPreviousSpan    = 8192;
constexpr uint32_t kWindow          = 4096;
constexpr uint32_t kLatencySlack    = 24;

uint64_t make_id(unsigned epoch, uint64_t count) { return (uint64_t(epoch & 0xFF) << 32) | (count & 0xFFFFFFFFULL); }
unsigned epoch_of(uint64_t id) { return unsigned(id >> 32) & 0xFF; }
int64_t  count_of(uint64_t id) { return int64_t(id & 0xFFFFFFFFULL); }

// -----------------------------------------------------------------------------
// Check bookkeeping
// -----------------------------------------------------------------------------

struct Checks {
    long passed = 0;
    long failed = 0;
    std::map<std::string, long> failures;

    bool expect(bool ok, const char* name, const char* format, ...)
    {
        if (ok) {
            ++passed;
            return true;
        }
        ++failed;
        if (++failures[name] <= 6) {
            char text[512];
            va_list args;
            va_start(args, format);
            vsnprintf(text, sizeof text, format, args);
            va_end(args);
            printf("FAIL %s: %s\n", name, text);
        }
        return false;
    }
};

Checks checks;

// -----------------------------------------------------------------------------
// Fragments, links and events
// -----------------------------------------------------------------------------

struct Fragment {
    unsigned link = 0;
    uint64_t id = 0;
    uint64_t ready = 0;
    unsigned chars = 0;
    bool     published = true;
    bool     dropped = false;
    bool     truncated = false;
    bool     late = false;
    bool     previous = false;
    bool     traced = false;
    unsigned hits = 1;
    unsigned clusters = 1;
    uint64_t start = 0;
    uint64_t header = 0;
    uint64_t end = 0;
    uint64_t done = 0;
    uint64_t published_at = 0;
};

using FragmentPointer = std::shared_ptr<Fragment>;

struct Link {
    std::deque<FragmentPointer> queue;
    FragmentPointer             wire;
    std::deque<FragmentPointer> offered;
    uint64_t free = 0;
    uint64_t idle_from = 0;
    bool     busy = false;
    bool     silent = false;
    bool     usable = false;
    bool     idle = false;
    uint32_t latency = 0;
    unsigned delay = 0;
    double   occupancy = 0.0;

    bool     any_head = false;
    uint64_t max_head = 0;
    int64_t  idle_reach[256];
    std::vector<std::pair<uint64_t, uint64_t>> down;

    // usable again while the time ran, and no claim since
    bool     doubt = false;
    uint64_t rise_id = 0;
};

struct ClosureView {
    bool     any_head[kLinks];
    uint64_t max_head[kLinks];
    int64_t  idle_reach[kLinks][256];
};

struct Expected {
    uint16_t published = 0;
    uint16_t done_at_loss = 0;
    uint16_t claimed = 0;
    uint16_t claimed_dropped = 0;
    uint16_t late = 0;
    uint16_t late_down = 0;
    bool     loss_pending = false;
    uint64_t last_publish = 0;
    uint64_t last_done = 0;
    bool     seen = false;
    uint64_t first_valid = 0;
    uint16_t justified = 0;
    uint16_t expired = 0;
    uint16_t down_all = 0;
    uint16_t down_any = 0;
    bool     loss_event = false;
    uint16_t loss_open = 0;
    uint16_t loss_closed = 0;
};

struct Work {
    uint8_t regions;
    uint8_t dropped;
};

struct Descriptor {
    bool     valid;
    uint64_t id;
    bool     source;
    uint8_t  planes;
    uint16_t incomplete;
    uint16_t missing;
    uint16_t dropped;
    bool     resync;

    bool operator==(const Descriptor& other) const
    {
        return valid == other.valid && id == other.id && source == other.source && planes == other.planes &&
               incomplete == other.incomplete && missing == other.missing && dropped == other.dropped &&
               resync == other.resync;
    }
};

// -----------------------------------------------------------------------------
// Testbench
// -----------------------------------------------------------------------------

class Bench {
public:
    explicit Bench(VerilatedContext* context) : top_(new Vevent_aligner(context)), random_(20240611) {}
    ~Bench() { top_->final(); }

    void run();

private:
    // wide port access
    static void put(uint32_t* words, unsigned lsb, unsigned width, uint64_t value)
    {
        while (width) {
            const unsigned shift = lsb % 32;
            const unsigned take = std::min(width, 32 - shift);
            const uint32_t mask = (take == 32 ? 0xFFFFFFFFu : ((1u << take) - 1)) << shift;
            words[lsb / 32] = (words[lsb / 32] & ~mask) | ((uint32_t(value) << shift) & mask);
            value >>= take;
            lsb += take;
            width -= take;
        }
    }

    unsigned uniform(unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(random_); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < p; }

    // time
    int64_t time_current() const { return int64_t(crossing_ - base_[epoch_]); }
    int64_t time_previous() const { return int64_t(crossing_ - base_[(epoch_ - 1) & 0xFF]); }
    int64_t context_time(unsigned epoch) const;

    // traffic
    FragmentPointer make_fragment(unsigned link, uint64_t id, unsigned chars);
    void generate_crossing();
    void schedule_links();
    void publish(Link& link, unsigned index, const FragmentPointer& fragment);
    void set_usable(unsigned link, bool usable);
    bool link_was_down(unsigned link, uint64_t since) const;

    // one clk_core cycle
    void drive();
    void cycle();
    void observe_claims(uint16_t claim);
    void observe_descriptor(const Descriptor& descriptor, bool transfer);
    void observe_work(unsigned plane, Work work);
    void match_work(unsigned plane);
    void check_event(uint64_t id, Expected& event, const Descriptor& descriptor);
    void snapshot(ClosureView& view) const;

    void run_crossings(uint64_t crossings);
    void run_until_quiet(uint64_t limit_crossings, const char* phase);
    bool quiet() const;
    static bool left_out(const Expected& event);
    size_t open_events() const;

    // phases
    void phase_start();
    void phase_random(uint64_t crossings);
    void phase_lagging_link();
    void phase_epoch_reset();
    void phase_idle_link();
    void phase_window();
    void phase_missing_link();
    void phase_lost_link();
    void phase_rates();
    void phase_timing_loss();
    void event_id_reset(bool previous_open);
    void announce(const char* phase) const;
    void report();

    std::unique_ptr<Vevent_aligner> top_;
    std::mt19937_64 random_;

    uint64_t now_ = 0;
    uint64_t crossing_ = 0;
    bool     running_ = false;
    unsigned epoch_ = 0;
    uint64_t base_[256] = {};
    bool     previous_open_ = false;
    uint64_t previous_close_ = 0;
    int64_t  time_seen_[256];
    std::vector<uint64_t> cycle_of_time_[256];
    bool     timing_loss_ = false;
    uint16_t held_idle_ = 0;
    uint16_t held_usable_ = 0;

    Link links_[kLinks];
    std::map<uint64_t, Expected> events_;
    std::map<uint64_t, uint16_t> emitted_;
    std::set<uint64_t> marks_;
    std::deque<uint64_t> mark_queue_;
    std::map<int64_t, bool> calibration_due_;
    double calibration_rate_ = 0.0;
    double drop_rate_ = 0.03;
    double unpublished_rate_ = 0.03;

    double event_ready_rate_ = 1.0;
    double work_ready_rate_ = 1.0;
    bool   event_ready_ = true;
    uint8_t work_ready_ = 0xF;

    bool       have_last_event_ = false;
    uint64_t   last_event_ = 0;
    Descriptor held_descriptor_{};
    bool       have_claim_ = false;
    uint64_t   last_claim_id_ = 0;
    uint64_t   last_claim_cycle_ = 0;
    bool       have_walk_ = false;
    uint64_t   walk_mark_ = 0;
    long       left_out_events_ = 0;

    std::deque<Work> work_expected_[kPlanes];
    std::deque<Work> work_seen_[kPlanes];
    uint8_t          late_release_[kPlanes] = {};
    Work             held_work_[kPlanes]{};
    bool             held_work_valid_[kPlanes] = {};
    long             empty_work_ = 0;

    long descriptors_ = 0;
    long calibration_events_ = 0;
    long resync_events_ = 0;
    long dropped_events_ = 0;
    long missing_events_ = 0;

    // loss reported by one link's buffer, and the cycles it was driven
    uint16_t lost_mask_ = 0;
    uint16_t lost_link_ = 0;
    uint64_t lost_from_ = kOpen;
    uint64_t lost_to_ = kOpen;
    long lost_events_ = 0;
    long previous_events_ = 0;
    long previous_headers_ = 0;
    long lagging_built_ = 0;
    size_t lagging_backlog_ = 0;
    uint64_t reset_cycle_ = 0;
    long late_claims_ = 0;
    long window_drops_ = 0;
    long incomplete_events_ = 0;

    // timing loss
    bool        loss_seen_ = false;
    uint64_t    loss_cycle_ = 0;
    uint64_t    loss_limit_ = 0;
    ClosureView loss_view_{};
    ClosureView loss_early_view_{};

    // measurements
    struct Latency {
        long count = 0;
        uint64_t worst = 0;
        uint64_t total = 0;
        void add(uint64_t value) { ++count; total += value; worst = std::max(worst, value); }
    };
    Latency idle_latency_, window_latency_, window_latency_largest_;
    bool    idle_probe_ = false;
    bool    window_probe_ = false;
    unsigned probe_link_ = 0;
    double  dense_event_cycles_ = 0.0, dense_claim_cycles_ = 0.0, empty_id_cycles_ = 0.0;
    uint64_t loss_drain_cycles_ = 0;
    long     loss_events_ = 0;
    uint64_t loss_walk_ids_ = 0;
    std::map<uint64_t, uint64_t> claim_cycle_;
    std::map<uint64_t, uint64_t> transfer_cycle_;
};

int64_t Bench::context_time(unsigned epoch) const
{
    if (epoch == epoch_)
        return time_current();
    if (previous_open_ && epoch == ((epoch_ - 1) & 0xFF))
        return time_previous();
    return kNever;
}

// -----------------------------------------------------------------------------
// Front ends and links
// -----------------------------------------------------------------------------

FragmentPointer Bench::make_fragment(unsigned link, uint64_t id, unsigned chars)
{
    // one fragment per crossing and link, a forced one replaces the random one
    auto& queue = links_[link].queue;
    if (!queue.empty() && queue.back()->id == id)
        queue.pop_back();

    auto fragment = std::make_shared<Fragment>();
    fragment->link = link;
    fragment->id = id;
    fragment->chars = chars;
    fragment->ready = now_ + 2 * links_[link].delay;
    fragment->published = !chance(unpublished_rate_);
    fragment->dropped = chance(drop_rate_);
    const unsigned payload = chars > 9 ? chars - 9 : 1;
    fragment->hits = std::min(1024u, uniform(1, std::max(1u, payload * 4)));
    fragment->truncated = fragment->hits == 1024 && chance(0.5);
    fragment->clusters = uniform(1, std::min(fragment->hits, 1023u));
    queue.push_back(fragment);
    return fragment;
}

unsigned fragment_chars(std::mt19937_64& random)
{
    std::geometric_distribution<unsigned> payload(1.0 / 14.0);
    return 9 + std::min(2047u, payload(random));
}

void Bench::generate_crossing()
{
    const int64_t count = time_current();
    const uint64_t id = make_id(epoch_, uint64_t(count));
    cycle_of_time_[epoch_].push_back(now_);

    // calibration marks ahead of their crossing
    if (calibration_rate_ > 0.0 && chance(calibration_rate_)) {
        const uint64_t mark = make_id(epoch_, uint64_t(count + kCalibrationLead));
        marks_.insert(mark);
        mark_queue_.push_back(mark);
        calibration_due_[count + kCalibrationLead] = chance(0.8);
    }
    bool pulse = false;
    auto due = calibration_due_.find(count);
    if (due != calibration_due_.end()) {
        pulse = due->second;
        calibration_due_.erase(due);
    }

    for (unsigned k = 0; k < kLinks; ++k) {
        Link& link = links_[k];
        if (link.silent || !link.usable)
            continue;
        if (pulse || chance(link.occupancy))
            make_fragment(k, id, fragment_chars(random_));
    }
}

void Bench::publish(Link& link, unsigned index, const FragmentPointer& fragment)
{
    // early header checks of the decoder
    const unsigned epoch = epoch_of(fragment->id);
    const int64_t time = context_time(epoch);
    if (time == kNever || count_of(fragment->id) + int64_t(link.latency) + kWindow < time + 8) {
        ++window_drops_;
        return;
    }
    fragment->previous = epoch != epoch_;
    fragment->published_at = now_;
    previous_headers_ += fragment->previous;
    link.offered.push_back(fragment);
    if (!link.any_head || fragment->id > link.max_head) {
        link.any_head = true;
        link.max_head = fragment->id;
    }

    auto found = events_.find(fragment->id);
    const bool closed = emitted_.count(fragment->id) || (found != events_.end() && found->second.seen);
    checks.expect(!closed || fragment->late, "late_header",
                  "link %u header %010llx published at cycle %llu after its event was offered", index,
                  (unsigned long long)fragment->id, (unsigned long long)now_);
    if (closed || fragment->late) {
        fragment->late = true;
        return;
    }
    Expected& event = events_[fragment->id];
    event.published |= uint16_t(1u << index);
    event.last_publish = now_;
    event.last_done = std::max(event.last_done, fragment->done);
}

void Bench::schedule_links()
{
    for (unsigned k = 0; k < kLinks; ++k) {
        Link& link = links_[k];

        // end of the fragment on the wire
        if (link.wire && now_ >= link.wire->end) {
            link.free = link.wire->end;
            link.idle_from = link.wire->end + kCommaCycles;
            link.wire.reset();
        }

        // next SOF, back to back when it is already waiting
        if (!link.wire && !link.busy && link.usable && !link.queue.empty() && link.queue.front()->ready <= now_ &&
            now_ >= link.free) {
            FragmentPointer fragment = link.queue.front();
            link.queue.pop_front();
            fragment->start = now_;
            fragment->end = now_ + uint64_t(fragment->chars * kCyclesPerChar + 0.999);
            fragment->header = std::min(fragment->end - 1, now_ + 13 + uniform(0, 6));
            fragment->done = fragment->end + 2 + uniform(0, 8) + fragment->hits / 16;
            link.wire = fragment;
        }

        if (link.wire && link.wire->header == now_ && link.wire->published)
            publish(link, k, link.wire);

        link.idle = link.usable && !link.busy && !link.wire && now_ >= link.idle_from;
    }
}

bool Bench::link_was_down(unsigned link, uint64_t since) const
{
    for (const auto& span : links_[link].down)
        if (span.second > since)
            return true;
    return false;
}

void Bench::set_usable(unsigned link, bool usable)
{
    Link& state = links_[link];
    if (state.usable == usable)
        return;
    state.usable = usable;
    if (!usable)
        state.down.push_back({now_, kOpen});
    else if (!state.down.empty())
        state.down.back().second = now_;
    if (usable && running_) {
        state.doubt = true;
        state.rise_id = make_id(epoch_, uint64_t(time_current()));
    }
}

// -----------------------------------------------------------------------------
// Cycle
// -----------------------------------------------------------------------------

void Bench::drive()
{
    Vevent_aligner& top = *top_;
    uint16_t valid = 0, previous = 0, done = 0, dropped = 0, truncated = 0, idle = 0, usable = 0;

    for (unsigned k = 0; k < kLinks; ++k) {
        Link& link = links_[k];
        const FragmentPointer head = link.offered.empty() ? nullptr : link.offered.front();
        if (head) {
            valid |= uint16_t(1u << k);
            previous |= uint16_t(head->previous) << k;
            done |= uint16_t(head->done <= now_) << k;
            dropped |= uint16_t(head->dropped && head->done <= now_) << k;
            truncated |= uint16_t(head->truncated) << k;
            put(top.next_id.data(), 40 * k, 40, head->id);
            put(top.next_hits.data(), 11 * k, 11, head->hits);
        } else {
            put(top.next_id.data(), 40 * k, 40, random_() & 0xFFFFFFFFFFULL);
        }
        // During a timing loss the aligner sees every link's usable and idle
        // state as it was when the loss began (Section 13.3).
        const bool link_idle = timing_loss_ ? bool((held_idle_ >> k) & 1) : link.idle;
        idle |= uint16_t(link_idle) << k;
        usable |= uint16_t(timing_loss_ ? bool((held_usable_ >> k) & 1) : link.usable) << k;
        put(top.latency.data(), 16 * k, 16, link.latency);

        // closure record
        if (link_idle) {
            link.idle_reach[epoch_] = std::max(link.idle_reach[epoch_], time_current() - int64_t(link.latency));
            if (previous_open_) {
                const unsigned before = (epoch_ - 1) & 0xFF;
                link.idle_reach[before] =
                    std::max(link.idle_reach[before], time_previous() - int64_t(link.latency));
            }
        }
    }

    if (!timing_loss_) {
        held_idle_ = idle;
        held_usable_ = usable;
    }

    top.next_valid = valid;
    top.next_previous = previous;
    top.next_done = done;
    top.next_dropped = dropped;
    top.next_window = 0;
    top.next_truncated = truncated;
    top.next_lost = lost_mask_;
    top.link_idle = idle;
    top.link_usable = usable;
    top.time_current = make_id(epoch_, uint64_t(time_current()));
    top.time_previous = make_id(epoch_ - 1, uint64_t(time_previous()));
    top.previous_open = previous_open_;
    top.window = kWindow;
    top.timing_loss = timing_loss_;
    top.calib_valid = !mark_queue_.empty();
    top.calib_id = mark_queue_.empty() ? (random_() & 0xFFFFFFFFFFULL) : mark_queue_.front();

    event_ready_ = chance(event_ready_rate_);
    top.event_ready = event_ready_;
    work_ready_ = 0;
    for (unsigned p = 0; p < kPlanes; ++p)
        work_ready_ |= uint8_t(chance(work_ready_rate_)) << p;
    top.work_ready = work_ready_;

    time_seen_[epoch_] = std::max(time_seen_[epoch_], time_current());
    if (previous_open_) {
        const unsigned before = (epoch_ - 1) & 0xFF;
        time_seen_[before] = std::max(time_seen_[before], time_previous());
    }
}

void Bench::snapshot(ClosureView& view) const
{
    for (unsigned k = 0; k < kLinks; ++k) {
        view.any_head[k] = links_[k].any_head;
        view.max_head[k] = links_[k].max_head;
        std::copy(links_[k].idle_reach, links_[k].idle_reach + 256, view.idle_reach[k]);
    }
}

void Bench::cycle()
{
    Vevent_aligner& top = *top_;

    // time and traffic for this cycle
    if (running_ && now_ % 2 == 0) {
        ++crossing_;
        generate_crossing();
    }
    if (previous_open_ && crossing_ >= previous_close_)
        previous_open_ = false;
    schedule_links();
    drive();

    top.clk_core = 0;
    top.eval();

    // outputs ahead of the edge
    const uint16_t claim = top.claim;
    const Descriptor descriptor{bool(top.event_valid), uint64_t(top.event_id),  bool(top.event_source),
                                uint8_t(top.event_planes), uint16_t(top.event_incomplete),
                                uint16_t(top.event_missing), uint16_t(top.event_dropped), bool(top.event_resync)};
    const uint8_t work_valid = top.work_valid;
    Work work[kPlanes];
    for (unsigned p = 0; p < kPlanes; ++p)
        work[p] = Work{uint8_t((top.work_regions >> (4 * p)) & 0xF), uint8_t((top.work_dropped >> (4 * p)) & 0xF)};
    const bool mark_taken = top.calib_valid && top.calib_ready;

    top.clk_core = 1;
    top.eval();

    if (top.rst_core_n) {
        observe_claims(claim);
        observe_descriptor(descriptor, descriptor.valid && event_ready_);
        for (unsigned p = 0; p < kPlanes; ++p) {
            const bool valid = (work_valid >> p) & 1;
            if (held_work_valid_[p])
                checks.expect(valid && work[p].regions == held_work_[p].regions &&
                                  work[p].dropped == held_work_[p].dropped,
                              "work_hold", "plane %u work changed while not taken at cycle %llu", p,
                              (unsigned long long)now_);
            held_work_valid_[p] = valid && !((work_ready_ >> p) & 1);
            held_work_[p] = work[p];
            if (valid && ((work_ready_ >> p) & 1))
                observe_work(p, work[p]);
        }
        if (mark_taken)
            mark_queue_.pop_front();
    }
    ++now_;
}

void Bench::observe_claims(uint16_t claim)
{
    for (unsigned k = 0; k < kLinks; ++k) {
        if (!((claim >> k) & 1))
            continue;
        Link& link = links_[k];
        link.doubt = false;
        FragmentPointer head;
        if (!link.offered.empty())
            head = link.offered.front();
        if (!checks.expect(bool(head), "claim_valid", "link %u claimed at cycle %llu with no header offered", k,
                           (unsigned long long)now_))
            continue;
        checks.expect(head->done <= now_, "claim_done", "link %u fragment %010llx claimed at cycle %llu, done at %llu",
                      k, (unsigned long long)head->id, (unsigned long long)now_, (unsigned long long)head->done);
        link.offered.pop_front();

        const uint16_t bit = uint16_t(1u << k);
        auto emitted = emitted_.find(head->id);
        Expected* event = nullptr;
        auto found = events_.find(head->id);
        if (found != events_.end())
            event = &found->second;

        // a claim behind the walk, or from a missing link, takes a fragment
        // whose event has closed, except for events closed by a timing loss
        const bool behind = have_walk_ && head->id < walk_mark_;
        if (emitted != emitted_.end() || !event || event->seen || behind || head->late ||
            (!link.usable && !event->loss_pending)) {
            ++late_claims_;
            late_release_[k / 4] |= uint8_t(1u << (k % 4));
            if (emitted != emitted_.end()) {
                checks.expect((emitted->second & bit) || head->late, "late_claim",
                              "link %u fragment %010llx claimed at cycle %llu after its event closed without "
                              "flagging the link",
                              k, (unsigned long long)head->id, (unsigned long long)now_);
            } else if (event) {
                event->late |= bit;
                if (!link.usable || link_was_down(k, head->published_at))
                    event->late_down |= bit;
            }
            continue;
        }
        event->claimed |= bit;
        if (head->dropped)
            event->claimed_dropped |= bit;

        // A release without its event is tolerated here, because the event
        // is already reported when it never leaves.
        if (!link.usable)
            late_release_[k / 4] |= uint8_t(1u << (k % 4));
        lagging_built_ += head->traced;
        claim_cycle_.emplace(head->id, now_);

        // walk rate
        if (have_claim_ && epoch_of(head->id) == epoch_of(last_claim_id_))
            checks.expect(now_ - last_claim_cycle_ >= head->id - last_claim_id_, "walk_rate",
                          "claims of %010llx at cycle %llu and %010llx at cycle %llu are closer than one ID "
                          "per cycle",
                          (unsigned long long)last_claim_id_, (unsigned long long)last_claim_cycle_,
                          (unsigned long long)head->id, (unsigned long long)now_);
        if (!have_claim_ || head->id != last_claim_id_)
            last_claim_cycle_ = now_;
        have_claim_ = true;
        last_claim_id_ = head->id;
        have_walk_ = true;
        walk_mark_ = std::max(walk_mark_, head->id);
    }
}

void Bench::observe_descriptor(const Descriptor& descriptor, bool transfer)
{
    if (held_descriptor_.valid)
        checks.expect(descriptor == held_descriptor_, "event_hold",
                      "descriptor %010llx changed while not taken at cycle %llu",
                      (unsigned long long)held_descriptor_.id, (unsigned long long)now_);
    held_descriptor_ = descriptor;
    if (transfer)
        held_descriptor_.valid = false;
    if (!descriptor.valid)
        return;

    have_walk_ = true;
    walk_mark_ = std::max(walk_mark_, descriptor.id);
    auto found = events_.find(descriptor.id);
    if (found != events_.end() && !found->second.seen) {
        // closure state when the event is first offered
        Expected& event = found->second;
        event.seen = true;
        event.first_valid = now_;
        const unsigned epoch = epoch_of(descriptor.id);
        const int64_t count = count_of(descriptor.id);
        const uint64_t from = event.last_publish > kUsableSlack ? event.last_publish - kUsableSlack : 0;
        for (unsigned k = 0; k < kLinks; ++k) {
            const Link& link = links_[k];
            const uint16_t bit = uint16_t(1u << k);
            if ((link.any_head && link.max_head > descriptor.id) || link.idle_reach[epoch] >= count)
                event.justified |= bit;
            if (time_seen_[epoch] - int64_t(link.latency) - int64_t(kWindow) > count)
                event.expired |= bit;
            for (const auto& span : link.down) {
                if (span.first <= now_ && span.second > from)
                    event.down_any |= bit;
                if (span.first <= from && span.second > now_)
                    event.down_all |= bit;
            }
        }
        if (loss_seen_ && descriptor.id <= loss_limit_) {
            event.loss_event = true;
            for (unsigned k = 0; k < kLinks; ++k) {
                const uint16_t bit = uint16_t(1u << k);
                if (!((loss_view_.any_head[k] && loss_view_.max_head[k] > descriptor.id) ||
                      loss_view_.idle_reach[k][epoch] >= count))
                    event.loss_open |= bit;
                if ((loss_early_view_.any_head[k] && loss_early_view_.max_head[k] > descriptor.id) ||
                    loss_early_view_.idle_reach[k][epoch] >= count)
                    event.loss_closed |= bit;
            }
        }
    }
    if (!transfer)
        return;

    ++descriptors_;
    transfer_cycle_.emplace(descriptor.id, now_);
    if (have_last_event_)
        checks.expect(descriptor.id > last_event_, "event_order", "event %010llx follows %010llx",
                      (unsigned long long)descriptor.id, (unsigned long long)last_event_);
    if (!checks.expect(found != events_.end(), "event_exists", "event %010llx has no published fragment",
                       (unsigned long long)descriptor.id))
        return;
    check_event(descriptor.id, found->second, descriptor);
    emitted_[descriptor.id] = descriptor.incomplete | descriptor.missing;
    events_.erase(found);
    have_last_event_ = true;
    last_event_ = descriptor.id;
}

void Bench::check_event(uint64_t id, Expected& event, const Descriptor& descriptor)
{
    const unsigned long long shown = id;

    // planes and dropped links
    uint8_t planes = 0;
    const uint16_t kept = event.claimed & uint16_t(~event.claimed_dropped);
    for (unsigned p = 0; p < kPlanes; ++p)
        if ((kept >> (4 * p)) & 0xF)
            planes |= uint8_t(1u << p);
    checks.expect(descriptor.planes == planes, "event_planes", "event %010llx planes %x, expected %x", shown,
                  descriptor.planes, planes);
    // A link with a loss open is flagged dropped in every event it offers no
    // fragment for. The flag is registered twice on its way, so an event
    // taken within three cycles of a change can have it either way.
    uint16_t must = 0, may = 0;
    if (lost_link_ && lost_from_ != kOpen) {
        if (now_ >= lost_from_ + 3 && now_ <= lost_to_)
            must = lost_link_ & uint16_t(~event.claimed);
        if (now_ >= lost_from_ && (lost_to_ == kOpen || now_ <= lost_to_ + 3))
            may = lost_link_;
    }
    checks.expect((descriptor.dropped & uint16_t(~may)) == (event.claimed_dropped & uint16_t(~may)) &&
                      (descriptor.dropped & must) == must,
                  "event_dropped", "event %010llx dropped %04x, expected %04x, lost link %04x%s", shown,
                  descriptor.dropped, uint16_t(event.claimed_dropped | must), lost_link_,
                  may & uint16_t(~must) ? " either way" : "");
    lost_events_ += must != 0 && (descriptor.dropped & must) == must;
    checks.expect(descriptor.source == (marks_.count(id) != 0), "event_source", "event %010llx source %d",
                  shown, descriptor.source);
    // the first event follows the first event-ID reset
    const bool resync = !have_last_event_ || epoch_of(id) != epoch_of(last_event_);
    checks.expect(descriptor.resync == resync, "event_resync", "event %010llx resync %d after %010llx", shown,
                  descriptor.resync, (unsigned long long)last_event_);
    if (descriptor.incomplete)
        ++incomplete_events_;
    calibration_events_ += descriptor.source;
    resync_events_ += descriptor.resync;
    dropped_events_ += descriptor.dropped != 0;
    missing_events_ += descriptor.missing != 0;
    if (reset_cycle_ && event.first_valid > reset_cycle_ && epoch_of(id) != epoch_)
        ++previous_events_;

    // every link delivered, closed, expired or was missing
    for (unsigned k = 0; k < kLinks; ++k) {
        const uint16_t bit = uint16_t(1u << k);
        const bool claimed = event.claimed & bit;
        const bool incomplete = descriptor.incomplete & bit;
        const bool missing = descriptor.missing & bit;

        if (event.published & bit)
            checks.expect(claimed || incomplete || missing, "fragment_built",
                          "event %010llx left out the fragment of link %u", shown, k);
        if (incomplete) {
            checks.expect(!claimed, "incomplete_delivered", "event %010llx flags link %u that delivered", shown, k);
            checks.expect((event.expired & bit) || event.loss_event, "incomplete_early",
                          "event %010llx flags link %u before T - L - W passed it (cycle %llu)", shown, k,
                          (unsigned long long)event.first_valid);
        }
        // A link usable again since a rise at rise_id, without a claim since,
        // may have lost the fragments of the events before the rise.
        const Link& state = links_[k];
        const bool doubted = state.doubt && id < state.rise_id + kRiseSlack;
        if (missing)
            checks.expect((event.down_any & bit) || doubted, "missing_usable",
                          "event %010llx flags link %u missing while it was usable", shown, k);
        if (state.doubt && id + kRiseSlack < state.rise_id && !claimed && !(event.published & bit))
            checks.expect(missing, "missing_rise",
                          "event %010llx before link %u became usable at %010llx does not flag it", shown, k,
                          (unsigned long long)state.rise_id);
        if (!claimed && !incomplete && !missing)
            checks.expect(event.justified & bit, "closed_early",
                          "event %010llx closed at cycle %llu before link %u had closed it", shown,
                          (unsigned long long)event.first_valid, k);
        if (!claimed && (event.down_all & bit))
            checks.expect(missing, "missing_flag", "event %010llx does not flag unusable link %u", shown, k);

        // timing loss: closed at the loss with the open links flagged
        if (event.loss_event) {
            checks.expect(!missing, "loss_missing",
                          "event %010llx closed by the timing loss flags link %u missing", shown, k);
            if ((event.loss_open & bit) && !claimed)
                checks.expect(incomplete, "loss_incomplete",
                              "event %010llx open at the timing loss does not flag link %u", shown, k);
            if (event.loss_closed & bit)
                checks.expect(!incomplete, "loss_closed",
                              "event %010llx flags link %u that had closed it before the timing loss", shown, k);
            if (event.done_at_loss & bit)
                checks.expect(claimed, "loss_done",
                              "event %010llx left out a fragment of link %u that was done at the timing loss",
                              shown, k);
        }
    }

    // closing latency probes
    const unsigned epoch = epoch_of(id);
    const int64_t count = count_of(id);
    const Link& probe = links_[probe_link_];
    if (idle_probe_ && !(event.claimed & (1u << probe_link_))) {
        const int64_t reach = count + int64_t(probe.latency);
        if (reach >= 0 && uint64_t(reach) < cycle_of_time_[epoch].size()) {
            const uint64_t at = cycle_of_time_[epoch][reach];
            if (event.last_done < at && event.first_valid >= at)
                idle_latency_.add(event.first_valid - at);
        }
    }
    if (window_probe_ && (descriptor.incomplete & (1u << probe_link_))) {
        uint32_t largest = 0;
        for (const Link& link : links_)
            largest = std::max(largest, link.latency);
        const int64_t own = count + int64_t(probe.latency) + kWindow + 1;
        const int64_t last = count + int64_t(largest) + kWindow + 1;
        const auto& cycles = cycle_of_time_[epoch];
        if (own >= 0 && uint64_t(own) < cycles.size() && event.first_valid >= cycles[own])
            window_latency_.add(event.first_valid - cycles[own]);
        if (last >= 0 && uint64_t(last) < cycles.size())
            window_latency_largest_.add(event.first_valid >= cycles[last] ? event.first_valid - cycles[last] : 0);
    }

    // work expected for every plane with a claimed fragment
    for (unsigned p = 0; p < kPlanes; ++p) {
        const uint8_t regions = uint8_t((kept >> (4 * p)) & 0xF);
        const uint8_t dropped = uint8_t((event.claimed_dropped >> (4 * p)) & 0xF);
        if (regions || dropped) {
            work_expected_[p].push_back(Work{regions, dropped});
            match_work(p);
        }
    }
}

void Bench::observe_work(unsigned plane, Work work)
{
    if (!work.regions && !work.dropped) {
        ++empty_work_;
        return;
    }
    work_seen_[plane].push_back(work);
    match_work(plane);
}

void Bench::match_work(unsigned plane)
{
    auto& seen = work_seen_[plane];
    auto& expected = work_expected_[plane];
    uint8_t& late = late_release_[plane];

    // late fragments may be released alone or with the next event
    auto same = [&](const Work& work, const Work& wanted) {
        return work.regions == wanted.regions && (work.dropped & uint8_t(~late)) == wanted.dropped &&
               (work.dropped & ~wanted.dropped & ~late) == 0;
    };

    while (!seen.empty()) {
        const Work work = seen.front();
        if (!expected.empty() && same(work, expected.front())) {
            late &= uint8_t(~(work.dropped & ~expected.front().dropped));
            checks.expect(true, "work", "");
            seen.pop_front();
            expected.pop_front();
            continue;
        }
        if (!work.regions && work.dropped && !(work.dropped & ~late)) {
            late &= uint8_t(~work.dropped);
            seen.pop_front();
            continue;
        }
        if (expected.empty())
            return;

        // one item of lookahead keeps a single slip from failing the rest
        if (expected.size() > 1 && same(work, expected[1])) {
            checks.expect(false, "work", "plane %u work for regions %x dropped %x never sent", plane,
                          expected.front().regions, expected.front().dropped);
            expected.pop_front();
            continue;
        }
        if (seen.size() > 1 && same(seen[1], expected.front())) {
            checks.expect(false, "work", "plane %u extra work regions %x dropped %x", plane, work.regions,
                          work.dropped);
            seen.pop_front();
            continue;
        }
        if (seen.size() < 2 || expected.size() < 2)
            return;
        checks.expect(false, "work", "plane %u work regions %x dropped %x, expected regions %x dropped %x", plane,
                      work.regions, work.dropped, expected.front().regions, expected.front().dropped);
        seen.pop_front();
        expected.pop_front();
    }
}

// -----------------------------------------------------------------------------
// Phases
// -----------------------------------------------------------------------------

void Bench::run_crossings(uint64_t crossings)
{
    const uint64_t until = crossing_ + crossings;
    while (crossing_ < until)
        cycle();
}

// Every fragment of the event went to a link that was missing when the
// event closed, so no record is required (Section 8.5, missing first).
bool Bench::left_out(const Expected& event)
{
    return event.published && !(event.published & ~event.late) && event.late == event.late_down &&
           !event.loss_pending && !event.seen;
}

size_t Bench::open_events() const
{
    size_t open = 0;
    for (const auto& entry : events_)
        open += !left_out(entry.second);
    return open;
}

bool Bench::quiet() const
{
    for (const Link& link : links_)
        if (!link.offered.empty() || !link.queue.empty() || link.wire)
            return false;
    return open_events() == 0;
}

void Bench::run_until_quiet(uint64_t limit_crossings, const char* phase)
{
    const uint64_t until = crossing_ + limit_crossings;
    while (!quiet() && crossing_ < until)
        cycle();
    size_t offered = 0;
    for (const Link& link : links_)
        offered += link.offered.size();
    checks.expect(quiet(), "drain", "%s: %zu events and %zu fragments still open after %llu crossings", phase,
                  open_events(), offered, (unsigned long long)limit_crossings);
}

void Bench::event_id_reset(bool previous_open)
{
    epoch_ = (epoch_ + 1) & 0xFF;
    base_[epoch_] = crossing_;
    previous_open_ = previous_open;
    previous_close_ = crossing_ + kPreviousSpan;
    time_seen_[epoch_] = 0;
    cycle_of_time_[epoch_].assign(1, now_);
    calibration_due_.clear();
}

void Bench::announce(const char* phase) const
{
    printf("phase %s at cycle %llu, crossing %llu\n", phase, (unsigned long long)now_, (unsigned long long)crossing_);
}

void Bench::phase_start()
{
    for (unsigned k = 0; k < kLinks; ++k) {
        Link& link = links_[k];
        std::fill(link.idle_reach, link.idle_reach + 256, kNever);
        link.delay = uniform(4, 200);
        link.latency = link.delay + kLatencySlack;
        link.occupancy = 0.004 + 0.012 * std::uniform_real_distribution<double>(0.0, 1.0)(random_);
        link.down.push_back({0, kOpen});
    }
    std::fill(time_seen_, time_seen_ + 256, kNever);

    Vevent_aligner& top = *top_;
    top.rst_core_n = 0;
    for (int i = 0; i < 10; ++i)
        cycle();
    top.rst_core_n = 1;
    for (int i = 0; i < 20; ++i)
        cycle();

    // first event-ID reset, then the links come up
    event_id_reset(false);
    running_ = true;
    for (int i = 0; i < 4; ++i)
        cycle();
    for (unsigned k = 0; k < kLinks; ++k)
        set_usable(k, true);
}

void Bench::phase_random(uint64_t crossings)
{
    announce("random");
    event_ready_rate_ = 0.7;
    work_ready_rate_ = 0.75;
    calibration_rate_ = 0.002;
    run_crossings(crossings);
}

void Bench::phase_lagging_link()
{
    // one link behind a full-size fragment and a train of small ones
    announce("lagging link");
    event_ready_rate_ = 0.8;
    work_ready_rate_ = 0.8;
    const unsigned lagging = 3;
    const double before = links_[lagging].occupancy;
    links_[lagging].occupancy = 0.0;
    for (unsigned k = 0; k < kLinks; ++k)
        if (k != lagging)
            links_[k].occupancy *= 1.5;
    run_crossings(300);
    auto large = make_fragment(lagging, make_id(epoch_, time_current()), 2056);
    large->published = true;
    large->traced = true;
    for (int i = 1; i <= 40; ++i) {
        run_crossings(1);
        auto fragment = make_fragment(lagging, make_id(epoch_, time_current()), 9 + uniform(0, 6));
        fragment->published = true;
        fragment->traced = true;
    }
    for (int i = 0; i < 40; ++i) {
        run_crossings(100);
        lagging_backlog_ = std::max(lagging_backlog_, open_events());
    }

    links_[lagging].occupancy = before;
    for (unsigned k = 0; k < kLinks; ++k)
        if (k != lagging)
            links_[k].occupancy /= 1.5;
    run_crossings(1000);
}

void Bench::phase_epoch_reset()
{
    // queue old-epoch fragments on half of the links, then reset the IDs
    announce("epoch reset");
    event_ready_rate_ = 0.7;
    work_ready_rate_ = 0.7;
    calibration_rate_ = 0.0;
    run_crossings(100);
    for (int step = 0; step < 4; ++step) {
        for (unsigned k = 0; k < 8; ++k)
            make_fragment(k, make_id(epoch_, time_current()), 300);
        run_crossings(50);
    }
    event_id_reset(true);
    reset_cycle_ = now_;
    calibration_rate_ = 0.002;
    run_crossings(6000);
    reset_cycle_ = 0;
}

void Bench::phase_idle_link()
{
    // an idle link with a long latency holds every event until T - L reaches it
    announce("idle link");
    event_ready_rate_ = 1.0;
    work_ready_rate_ = 1.0;
    probe_link_ = 5;
    Link& link = links_[probe_link_];
    link.silent = true;
    run_crossings(600);
    const uint32_t before = link.latency;
    link.latency = 3000;
    idle_probe_ = true;
    run_crossings(5000);
    idle_probe_ = false;
    link.latency = before;
    link.silent = false;
    run_crossings(500);
}

void Bench::phase_window()
{
    // a link busy without a header leaves events open until T - L - W passes
    announce("window");
    event_ready_rate_ = 1.0;
    work_ready_rate_ = 1.0;
    probe_link_ = 6;
    Link& link = links_[probe_link_];
    link.silent = true;
    run_crossings(300);
    link.busy = true;
    window_probe_ = true;
    run_crossings(6500);
    link.busy = false;
    run_crossings(300);
    window_probe_ = false;
    link.silent = false;
    run_crossings(500);
}

void Bench::phase_missing_link()
{
    announce("missing link");
    event_ready_rate_ = 0.8;
    work_ready_rate_ = 0.8;
    const unsigned missing = 12;
    links_[missing].silent = true;
    run_crossings(400);
    set_usable(missing, false);
    run_crossings(3000);
    set_usable(missing, true);
    run_crossings(100);
    links_[missing].silent = false;
    run_crossings(1000);
}

void Bench::phase_lost_link()
{
    // a silent link whose buffer reports a loss for 2,000 crossings
    announce("lost link");
    event_ready_rate_ = 1.0;
    work_ready_rate_ = 1.0;
    const unsigned lost = 9;
    links_[lost].silent = true;
    run_crossings(400);
    lost_link_ = uint16_t(1u << lost);
    lost_mask_ = lost_link_;
    lost_from_ = now_;
    run_crossings(2000);
    lost_mask_ = 0;
    lost_to_ = now_;
    run_crossings(100);
    links_[lost].silent = false;
    run_crossings(1000);
}

void Bench::phase_rates()
{
    // dense and sparse blocks published at once on every link
    announce("rates");
    event_ready_rate_ = 1.0;
    work_ready_rate_ = 1.0;
    calibration_rate_ = 0.0;
    for (Link& link : links_)
        link.silent = true;
    run_until_quiet(6000, "rates, before");

    for (int block = 0; block < 2; ++block) {
        const bool dense = block == 0;
        const unsigned events = dense ? 1000 : 20;
        const unsigned spacing = dense ? 1 : 100;
        for (Link& link : links_)
            link.busy = true;
        const int64_t first = time_current() + 1;
        run_crossings(events * spacing + 300);
        std::vector<uint64_t> ids;
        for (unsigned i = 0; i < events; ++i)
            ids.push_back(make_id(epoch_, uint64_t(first + int64_t(i * spacing))));
        for (unsigned k = 0; k < kLinks; ++k) {
            for (uint64_t id : ids) {
                auto fragment = std::make_shared<Fragment>();
                fragment->link = k;
                fragment->id = id;
                fragment->hits = uniform(1, 40);
                fragment->clusters = uniform(1, fragment->hits);
                fragment->done = now_;
                publish(links_[k], k, fragment);
            }
        }
        for (Link& link : links_)
            link.busy = false;
        claim_cycle_.clear();
        transfer_cycle_.clear();
        run_until_quiet(2000, dense ? "rates, dense" : "rates, sparse");
        if (claim_cycle_.size() == events && transfer_cycle_.size() == events) {
            const double claims = double(claim_cycle_.rbegin()->second - claim_cycle_.begin()->second);
            const double transfers = double(transfer_cycle_.rbegin()->second - transfer_cycle_.begin()->second);
            if (dense) {
                dense_claim_cycles_ = claims / (events - 1);
                dense_event_cycles_ = transfers / (events - 1);
            } else {
                empty_id_cycles_ = (claims - (events - 1) * dense_claim_cycles_) / ((events - 1) * (spacing - 1));
            }
        }
        checks.expect(claim_cycle_.size() == events && transfer_cycle_.size() == events, "rates",
                      "block of %u events: %zu claimed, %zu sent", events, claim_cycle_.size(),
                      transfer_cycle_.size());
    }
    for (Link& link : links_)
        link.silent = false;
}

void Bench::phase_timing_loss()
{
    // one link in the middle of a full-size fragment when timing is lost
    announce("timing loss");
    event_ready_rate_ = 0.8;
    work_ready_rate_ = 0.8;
    calibration_rate_ = 0.002;
    const unsigned long_link = 9;
    links_[long_link].silent = true;
    run_crossings(400);
    make_fragment(long_link, make_id(epoch_, time_current()), 2056)->published = true;
    links_[long_link].silent = false;
    run_crossings(600);

    // snapshots ten cycles ahead and at the loss
    for (int i = 0; i < 10; ++i)
        cycle();
    snapshot(loss_early_view_);
    for (int i = 0; i < 10; ++i)
        cycle();
    snapshot(loss_view_);

    event_ready_rate_ = 1.0;
    work_ready_rate_ = 1.0;
    calibration_rate_ = 0.0;
    timing_loss_ = true;
    running_ = false;
    loss_seen_ = true;
    loss_cycle_ = now_;
    loss_limit_ = make_id(epoch_, uint64_t(time_current()));
    uint64_t lowest = loss_limit_;
    for (auto& entry : events_) {
        if (left_out(entry.second))
            continue;
        entry.second.loss_pending = true;
        lowest = std::min(lowest, entry.first);
        for (unsigned k = 0; k < kLinks; ++k)
            for (const auto& fragment : links_[k].offered)
                if (fragment->id == entry.first && fragment->done <= now_)
                    entry.second.done_at_loss |= uint16_t(1u << k);
    }
    loss_walk_ids_ = loss_limit_ - lowest;
    loss_events_ = long(open_events());

    // link domain held in reset, a published fragment is cut off
    for (unsigned k = 0; k < kLinks; ++k) {
        Link& link = links_[k];
        link.queue.clear();
        if (link.wire) {
            if (link.wire->published_at) {
                link.wire->end = now_ + 10;
                link.wire->done = now_ + 12 + uniform(0, 30);
                link.wire->dropped = true;
            } else {
                link.wire.reset();
            }
        }
    }
    for (int i = 0; i < 2; ++i)
        cycle();
    for (unsigned k = 0; k < kLinks; ++k)
        set_usable(k, false);

    const uint64_t limit = now_ + 2 * loss_walk_ids_ + 4 * uint64_t(loss_events_) + 2000;
    while (now_ < limit && open_events())
        cycle();
    loss_drain_cycles_ = now_ - loss_cycle_;
    checks.expect(!open_events(), "loss_drain",
                  "%zu events up to %010llx still open %llu cycles after the timing loss", open_events(),
                  (unsigned long long)loss_limit_, (unsigned long long)(now_ - loss_cycle_));
    for (int i = 0; i < 200; ++i)
        cycle();

    // timing back, data accepted from the next event-ID reset
    timing_loss_ = false;
    for (int i = 0; i < 20; ++i)
        cycle();
    event_id_reset(false);
    running_ = true;
    for (int i = 0; i < 4; ++i)
        cycle();
    for (unsigned k = 0; k < kLinks; ++k)
        set_usable(k, true);
    event_ready_rate_ = 0.8;
    work_ready_rate_ = 0.8;
    calibration_rate_ = 0.002;
    run_crossings(4000);
}

void Bench::report()
{
    for (unsigned p = 0; p < kPlanes; ++p) {
        checks.expect(work_seen_[p].empty() && work_expected_[p].empty(), "work_left",
                      "plane %u: %zu work items sent and %zu expected left unmatched", p, work_seen_[p].size(),
                      work_expected_[p].size());
    }
    checks.expect(uint64_t(top_->count_late) == uint64_t(late_claims_), "count_late",
                  "count_late %u, late fragments claimed %ld", top_->count_late, late_claims_);
    checks.expect(descriptors_ > 10000, "coverage", "only %ld events", descriptors_);
    checks.expect(lost_events_ > 100, "coverage", "only %ld events flagged for a lost link", lost_events_);
    checks.expect(calibration_events_ > 0 && dropped_events_ > 0 && missing_events_ > 0, "coverage",
                  "calibration %ld, dropped %ld, missing %ld events", calibration_events_, dropped_events_,
                  missing_events_);
    checks.expect(resync_events_ == 3, "coverage", "%ld events marked resync after three epoch changes",
                  resync_events_);
    checks.expect(previous_events_ > 20 && previous_headers_ > 20, "coverage",
                  "%ld old-epoch events after the reset, %ld old-epoch headers", previous_events_,
                  previous_headers_);
    checks.expect(lagging_built_ == 41 && lagging_backlog_ > 200, "coverage",
                  "%ld fragments of the lagging link built, backlog %zu events", lagging_built_, lagging_backlog_);
    checks.expect(idle_latency_.count > 100 && window_latency_largest_.count > 100, "coverage",
                  "idle probe %ld events, window probe %ld events", idle_latency_.count,
                  window_latency_largest_.count);
    checks.expect(idle_latency_.worst <= 64, "idle_latency",
                  "an event waited %llu cycles after T - L of the idle link reached it",
                  (unsigned long long)idle_latency_.worst);
    checks.expect(window_latency_largest_.worst <= 64, "window_latency",
                  "an event waited %llu cycles after T - L - W passed it for the largest L",
                  (unsigned long long)window_latency_largest_.worst);
    for (const auto& entry : events_) {
        checks.expect(left_out(entry.second), "event_sent", "event %010llx was never sent",
                      (unsigned long long)entry.first);
        left_out_events_ += left_out(entry.second);
    }

    printf("cycles %llu, crossings %llu, events %ld (%ld incomplete), late fragments %ld, early window drops %ld\n",
           (unsigned long long)now_, (unsigned long long)crossing_, descriptors_, incomplete_events_, late_claims_,
           window_drops_);
    printf("counters: events %u, incomplete %u, late %u, out of step %u\n", top_->count_events,
           top_->count_incomplete, top_->count_late, top_->count_out_of_step);
    printf("empty work items %ld\n", empty_work_);
    printf("calibration %ld, resync %ld, dropped %ld, missing %ld events\n", calibration_events_, resync_events_,
           dropped_events_, missing_events_);
    printf("epoch reset: %ld old-epoch headers, %ld old-epoch events after the reset\n", previous_headers_,
           previous_events_);
    printf("lagging link: %ld fragments built, largest backlog %zu events\n", lagging_built_, lagging_backlog_);
    printf("idle close after T - L reached X: %ld events, mean %.1f, worst %llu cycles\n", idle_latency_.count,
           idle_latency_.count ? double(idle_latency_.total) / idle_latency_.count : 0.0,
           (unsigned long long)idle_latency_.worst);
    printf("window close after T - L - W passed X, own L: %ld events, mean %.1f, worst %llu cycles\n",
           window_latency_.count, window_latency_.count ? double(window_latency_.total) / window_latency_.count : 0.0,
           (unsigned long long)window_latency_.worst);
    printf("window close after T - L - W passed X, largest L: worst %llu cycles\n",
           (unsigned long long)window_latency_largest_.worst);
    printf("events without a record, every fragment on a missing link: %ld\n", left_out_events_);
    printf("dense block: %.2f cycles per event (claims), %.2f cycles per event (descriptors)\n", dense_claim_cycles_,
           dense_event_cycles_);
    printf("sparse block: %.2f cycles per empty ID\n", empty_id_cycles_);
    printf("timing loss: %ld open events, %llu IDs behind the count, drained in %llu cycles\n", loss_events_,
           (unsigned long long)loss_walk_ids_, (unsigned long long)loss_drain_cycles_);
    for (const auto& entry : checks.failures)
        printf("failed %-22s %ld\n", entry.first.c_str(), entry.second);
}

void Bench::run()
{
    phase_start();
    phase_random(120000);
    phase_lagging_link();
    phase_epoch_reset();
    phase_idle_link();
    phase_window();
    phase_missing_link();
    phase_random(30000);
    phase_rates();
    phase_timing_loss();
    phase_lost_link();

    // drain everything
    for (Link& link : links_)
        link.silent = true;
    calibration_rate_ = 0.0;
    event_ready_rate_ = 1.0;
    work_ready_rate_ = 1.0;
    run_until_quiet(kWindow + 4000, "final");
    for (int i = 0; i < 100; ++i)
        cycle();
    report();
}

}  // namespace

int main(int argc, char** argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->randReset(2);
    {
        Bench bench(context.get());
        bench.run();
    }
    printf("%ld passed, %ld failed\n", checks.passed, checks.failed);
    return checks.failed ? 1 : 0;
}
